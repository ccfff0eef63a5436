#!/bin/sh
if [ $# -ne 2 ]; then
  echo "usage: tools/pnr.sh THREADS SCRIPT" >&2
  exit 2
fi
exec laypnr -exit -threads "$1" "$2"
