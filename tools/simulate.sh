#!/bin/sh
# usage: simulate.sh FILE_LIST TOP [PLUSARGS...]
# compiles and runs in four states; exits 1 on $error or a failed assertion
set -e
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --seed 1 "$@"
