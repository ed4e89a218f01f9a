# Routed ECO round

# Each stage runs in its own OpenROAD process and hands the next one a
# database file. The router then never shares memory with the edit
# session's timing data, and a router stop leaves the edited database as
# it was, ready for the retry.
set round $::env(ECO_ROUND)
set out $::env(OUT)
set log $out/round$round.log
set deadline [clock scan $::env(ECO_DEADLINE) -format %H:%M]
set repo [pwd]

# Report progress with the time of day
proc note {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] round $::round: $text"
  flush stdout
}

# Run one stage script and return its exit status
# Its output joins the round's log, and its run time and peak memory go
# to a file of their own.
proc run_stage {name script} {
  global out round
  if {[clock seconds] > $::deadline} {
    note "Past the deadline, $name is not started"
    exit 1
  }
  note "Starting $name ($script)"
  set status 0
  if {[catch {exec /usr/bin/time -v -o $out/round${round}_$name.time \
      openroad -no_init -threads 8 -exit $script >@ stdout 2>@ stdout} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status 1
      puts $message
    }
  }
  set file [open $out/round${round}_$name.time]
  set usage [read $file]
  close $file
  regexp {Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)} $usage -> elapsed
  regexp {Maximum resident set size \(kbytes\): (\d+)} $usage -> peak
  note [format "Finished %s with status %d in %s, peak %.1f GB" $name $status $elapsed [expr {$peak / 1048576.0}]]
  return $status
}

# Wait until enough memory is free for the detailed router
# The router has taken up to 26 GB on this block. It starts only with
# 28 GB available, so that the release run keeps its share.
proc wait_for_memory {gigabytes} {
  while {1} {
    set file [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+) kB} [read $file] -> available
    close $file
    set available [expr {$available / 1048576.0}]
    if {$available >= $gigabytes} {
      note [format "%.1f GB available" $available]
      return
    }
    if {[clock seconds] > $::deadline} {
      note [format "Only %.1f GB available at the deadline" $available]
      exit 1
    }
    note [format "Waiting for memory: %.1f GB available, %d GB needed" $available $gigabytes]
    after 60000
  }
}

# List the pins that the router reported without access point
proc inaccessible_pins {offset} {
  global log
  set file [open $log]
  seek $file $offset
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  set names {}
  foreach {match name} $pins {
    lappend names $name
  }
  return [lsort -unique $names]
}

# Edit and route globally
set env(OUT) $out
set env(ECO_ROUND) $round
if {[run_stage edits runs/eco_trial/round${round}_edits.tcl] != 0} {
  note "The edits failed"
  exit 1
}

# Route, and route again the nets of pins without access point
# After the first retry the nets of the cells that abut those pins' cells
# are routed again too. At most three retries are made.
set env(ECO_GROUTE) $out/round${round}_groute.odb
set env(ECO_ROUTED) $out/round$round.odb
set reported {}
set routed 0
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  wait_for_memory 28
  set env(ECO_DRC) $out/round${round}_drc_$attempt.rpt
  flush stdout
  set offset [file size $log]
  set status [run_stage route_$attempt runs/eco_trial/eco_route.tcl]
  if {$status == 0} {
    set routed 1
    break
  }
  set pins [inaccessible_pins $offset]
  if {[llength $pins] == 0 || $attempt == 4} {
    note "Detailed routing failed with status $status"
    break
  }
  set reported [lsort -unique [concat $reported $pins]]
  note "Pins without access point: [join $pins {, }]"
  set file [open $out/round${round}_pins.txt w]
  puts $file [join $reported "\n"]
  close $file
  set env(ECO_PINS) $out/round${round}_pins.txt
  set env(ECO_NEIGHBORS) [expr {$attempt >= 2}]
  set env(ECO_KEEP_GUIDES) 0
  set env(ECO_GROUTE_NEXT) $out/round${round}_groute_$attempt.odb
  set status [run_stage reroute_$attempt runs/eco_trial/eco_reroute.tcl]
  if {$status == 5} {
    note "Global routing dropped guides, so the nets keep their old guides"
    set env(ECO_KEEP_GUIDES) 1
    set status [run_stage reroute_${attempt}_guides runs/eco_trial/eco_reroute.tcl]
  }
  if {$status != 0} {
    note "Routing the reported nets again failed"
    break
  }
  set env(ECO_GROUTE) $env(ECO_GROUTE_NEXT)
}
if {!$routed} {
  exit 1
}

# Extract and report
set env(ECO_SPEF) $out/round$round.spef
if {[run_stage report runs/eco_trial/eco_report.tcl] != 0} {
  note "The report failed"
  exit 1
}
note "Finished"
