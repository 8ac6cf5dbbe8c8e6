#!/bin/sh
# Gate-level or RTL simulation: simulate.sh TOP FILE_LIST [PLUSARGS...]
# SIMULATE_THREADS, where set, caps the threads of the build and of the run.
top=$1
list=$2
shift 2
exec poppy sim --top "$top" -f "$list" -nospecify --timescale 1ns/1ps \
  ${SIMULATE_THREADS:+--threads $SIMULATE_THREADS --build-threads $SIMULATE_THREADS} "$@"
