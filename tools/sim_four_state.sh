#!/bin/sh
# usage: tools/poppy_run.sh TOP SEED SOURCE... [+PLUSARG...]
top=$1
seed=$2
shift 2
exec poppy sim --top "$top" --seed "$seed" "$@"
