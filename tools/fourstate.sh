#!/bin/sh
# Four-state simulation of RTL
# usage: tools/fourstate.sh TOP FILE_LIST [+plusarg ...]
set -e
top=$1
list=$2
shift 2
exec poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top "$top" -f "$list" "$@"
