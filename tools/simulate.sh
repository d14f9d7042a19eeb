#!/bin/bash
# usage: simulate.sh FILELIST TOP [PLUSARGS...]
set -euo pipefail
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" "$@"
