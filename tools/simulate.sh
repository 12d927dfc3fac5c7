#!/bin/sh
# usage: tools/simulate.sh TOP FILE_LIST [+plusarg ...]
# Four-state simulation of a gate netlist or RTL bench: every register starts unknown, and the cell
# models' timing checks and paths are off. The run exits 1 on $error or a failed assertion.
top=$1
list=$2
shift 2
exec poppy sim --top "$top" -f "$list" -nospecify --threads 4 --build-threads 4 --seed 1 "$@"
