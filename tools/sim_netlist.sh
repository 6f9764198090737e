#!/bin/sh
# usage: tools/sim_netlist.sh FILELIST THREADS TOP... -- [+PLUSARG...]
# a gate-level run of the testbench, with the kit's cell models and no timing
set -u
files=$1
threads=$2
shift 2
tops=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  tops="$tops --top $1"
  shift
done
[ $# -gt 0 ] && shift

# Flops start from a random state, as silicon does. From X, the netlist's flops that have no reset hold X
# through logic that the RTL resolves, and the ring reads back X.
exec poppy sim -f "$files" $tops --timescale 1ns/1ps -nospecify --seed 1 -initreg random:1 --threads "$threads" "$@"
