#!/bin/sh
# Zero-delay four-state simulation of the block's netlists
# Usage: bistsim.sh TOP LOG FILE_OR_PLUSARG...

set -eu
top=$1
log=$2
shift 2

# Run the cell models without their timing checks
exec ${SIM:-poppy} sim --top "$top" -nospecify --timescale 1ns/1ps --threads 4 "$@" > "$log" 2>&1
