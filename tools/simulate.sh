#!/bin/sh
# usage: tools/simulate.sh [--lint] [--random-start MODULE] [--random-seed N] [--timescale UNIT/PRECISION]
#            [--parameter NAME=VALUE] TOP FILE_LIST [+plusarg ...]
# Four-state simulation of a gate netlist or RTL bench: every register starts unknown, and the cell
# models' timing checks and paths are off. The run exits 1 on $error or a failed assertion.
# --random-start runs every instance of MODULE in two states, from random values drawn with seed 1
# or the seed that --random-seed gives.
random_module=
random_seed=1
lint=
options=
while [ $# -gt 0 ]; do
  case $1 in
    --lint) lint=1 ;;
    --random-start) random_module=$2; shift ;;
    --random-seed) random_seed=$2; shift ;;
    --timescale) options="$options --timescale $2"; shift ;;
    --parameter) options="$options -G$2"; shift ;;
    -*) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
  shift
done
if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh [options] TOP FILE_LIST [+plusarg ...]" >&2
  exit 2
fi
top=$1
list=$2
shift 2

# LINT
if [ -n "$lint" ]; then
  exec poppy sim --lint-only -W all --top "$top" -f "$list" --build-threads 4 $options
fi

# RUN
if [ -n "$random_module" ]; then
  options="$options --two-state=random:$random_seed --two-state-module $random_module"
fi
exec poppy sim --top "$top" -f "$list" -nospecify --threads 4 --build-threads 4 --seed 1 $options "$@"
