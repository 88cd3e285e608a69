#!/bin/bash
# Runs one flow stage and appends its run time and thread count to a log: timed.sh LOG STAGE THREADS COMMAND...
log=$1
stage=$2
threads=$3
shift 3
start=$SECONDS
"$@"
status=$?
mkdir -p "$(dirname "$log")"
echo "$stage: $((SECONDS - start)) s at $threads threads, exit $status" >> "$log"
exit $status
