#!/bin/sh
# usage: tools/verilate.sh build DIR TOP FILE_LIST
#        tools/verilate.sh run DIR [+plusarg ...]
# Two-state simulation of a gate netlist in the simulator's Verilator mode, with a SAIF trace that
# starts at $dumpvars. Registers start from random values, and the cell models' timing is off.
if [ $# -lt 2 ]; then
  echo "usage: tools/verilate.sh build DIR TOP FILE_LIST | run DIR [+plusarg ...]" >&2
  exit 2
fi
command=$1
dir=$2
shift 2

case $command in
  build)
    top=$1
    list=$2
    mkdir -p "$dir"
    # Escaped names keep their leading underscores only with --trace-underscore, and the netlist's
    # nets all begin with one.
    exec poppy verilate --binary --timing --trace-saif --trace-underscore --x-initial unique \
      --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --build-jobs 4 -O1 --top-module "$top" -f "$list" --Mdir "$dir/obj" -o simulation ;;
  run)
    exec "$dir/obj/simulation" +verilator+seed+1 +verilator+rand+reset+2 "$@" ;;
  *)
    echo "tools/verilate.sh: unknown command $command" >&2
    exit 2 ;;
esac
