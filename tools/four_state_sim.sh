#!/bin/sh
# four-state simulation of a gate netlist with Poppy: every register starts unknown, specify paths and checks off
# usage: four_state_sim.sh TOP FILELIST LOG
top=$1
files=$2
log=$3
poppy sim -nospecify --top "$top" -f "$files" > "$log" 2>&1
