#!/bin/sh
# Gate-level or RTL simulation: simulate.sh TOP FILE_LIST [PLUSARGS...]
top=$1
list=$2
shift 2
exec poppy sim --top "$top" -f "$list" -nospecify --timescale 1ns/1ps "$@"
