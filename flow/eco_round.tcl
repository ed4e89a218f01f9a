# Routed ECO round: edits, detailed routing with retries, extraction
#
# Run by OpenROAD as a plain Tcl script, from the repository root, with
# ECO_ROUND set to 1 or 2; it loads no design itself.
# Each step runs in an OpenROAD process of its own and hands the next one
# a database file, so that the router never shares memory with the edit
# session's timing data and a router stop leaves the edited database as it
# was, ready for the retry. The edits and extraction run at 4 threads and
# the router at 12, as the flow's other stages do.

set round $::env(ECO_ROUND)
set build_dir build/flow
set logs $build_dir/logs
file mkdir $logs

# Report progress with the time of day
proc note {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] ECO round $::round: $text"
  flush stdout
}

# Run one step script into its own log, copy the log out, and return the
# step's exit status
proc run_step {name script threads} {
  global logs round
  set log $logs/eco${round}_$name.log
  note "Starting $name ($script), log in $log"
  set status 0
  if {[catch {exec openroad -no_init -threads $threads -exit $script > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status 1
      puts $message
    }
  }
  set file [open $log]
  puts -nonewline [read $file]
  close $file
  note "Finished $name with status $status"
  return $status
}

# List the pins that the router reported without access point
proc inaccessible_pins {log} {
  set file [open $log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  set names {}
  foreach {match name} $pins {
    lappend names $name
  }
  return [lsort -unique $names]
}

# Edit and route globally
if {[run_step edits flow/eco_round$round.tcl 4] != 0} {
  note "The edits failed"
  exit 1
}

# Route, and route again the nets of pins without access point
# The detailed router can stop on a pin without access point (DRT-1231)
# on a net that no edit touched (run eco_two_rounds). The nets of the
# reported pins then lose their wires and are routed globally again, and
# from the second retry on the nets of the cells at those pins too. At
# most three retries are made.
set env(ECO_GROUTE) $build_dir/eco${round}_groute.odb
set env(ECO_ROUTED) $build_dir/eco$round.odb
set reported {}
set routed 0
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set env(ECO_DRC) $build_dir/reports/eco${round}_drc_$attempt.rpt
  set status [run_step route_$attempt flow/eco_route.tcl 12]
  if {$status == 0} {
    set routed 1
    break
  }
  set pins [inaccessible_pins $logs/eco${round}_route_$attempt.log]
  if {[llength $pins] == 0 || $attempt == 4} {
    note "Detailed routing failed with status $status"
    break
  }
  set reported [lsort -unique [concat $reported $pins]]
  note "Pins without access point: [join $pins {, }]"
  set file [open $build_dir/eco${round}_pins.txt w]
  puts $file [join $reported "\n"]
  close $file
  set env(ECO_PINS) $build_dir/eco${round}_pins.txt
  set env(ECO_NEIGHBORS) [expr {$attempt >= 2}]
  set env(ECO_KEEP_GUIDES) 0
  set env(ECO_GROUTE_NEXT) $build_dir/eco${round}_groute_$attempt.odb
  set status [run_step reroute_$attempt flow/eco_reroute.tcl 4]
  if {$status == 5} {
    note "Global routing dropped guides, so the nets keep their old guides"
    set env(ECO_KEEP_GUIDES) 1
    set status [run_step reroute_${attempt}_guides flow/eco_reroute.tcl 4]
  }
  if {$status != 0} {
    note "Routing the reported nets again failed"
    break
  }
  set env(ECO_GROUTE) $env(ECO_GROUTE_NEXT)
}
if {!$routed} {
  file delete $build_dir/eco$round.odb
  exit 1
}

# Extract and report
set env(ECO_SPEF) $build_dir/eco$round.spef
if {[run_step extract flow/eco_extract.tcl 4] != 0} {
  note "The extraction failed"
  file delete $build_dir/eco$round.spef
  exit 1
}
note "Finished"
