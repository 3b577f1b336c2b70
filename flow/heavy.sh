#!/bin/bash
# Usage: HEAVY_LOCK=FILE [HEAVY_NAME=NAME] flow/heavy.sh COMMAND [ARGUMENT ...]
# Runs COMMAND under the heavy lock (backend.mk, MEMORY) and appends to FILE.log the times at
# which it began to wait, took the lock and freed it, so that a run's lock periods can be read
# back. COMMAND does not inherit the lock's descriptor: the lock is free once COMMAND has ended.
set -u
lock=${HEAVY_LOCK:?the lock file}
name=${HEAVY_NAME:-$1}
stamp() { echo "$(date -u +%FT%T) $1 $name" >> "$lock.log"; }
exec 9>>"$lock"
stamp wait
flock 9 || { echo "heavy.sh: flock on $lock failed"; exit 1; }
stamp take
"$@" 9>&-
status=$?
stamp free
exit $status
