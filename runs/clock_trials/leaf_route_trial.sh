#!/bin/bash
# Leaf nets routed again on M2 to M4, through detailed routing
#
# From the repository root, with the ECO database of a run as
# build/flow/eco.odb: routes the clock leaf nets that have wire above M4
# globally again with both ranges at M2 to M4 (leaf_guides_trial.tcl),
# routes the result with the ECO's routing step (flow/eco_route.tcl, 8
# threads, no retry), and runs the clock-layer report on it. Logs go to
# build/flow/logs/leaf_*.log.
set -e
mkdir -p build/flow/logs build/flow/reports
LEAF_CLOCK=M2-M4 openroad -no_init -threads 4 -exit runs/clock_trials/leaf_guides_trial.tcl \
  > build/flow/logs/leaf_groute.log 2>&1
ECO_GROUTE=build/flow/leaf_groute.odb ECO_ROUTED=build/flow/leaf_routed.odb \
  ECO_DRC=build/flow/reports/leaf_drc.rpt \
  openroad -no_init -threads 8 -exit flow/eco_route.tcl > build/flow/logs/leaf_droute.log 2>&1
ODB=build/flow/leaf_routed.odb openroad -no_init -threads 4 -exit scripts/clock_layers.tcl \
  2>&1 | tee build/flow/logs/leaf_layers.log
