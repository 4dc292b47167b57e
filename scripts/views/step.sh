#!/bin/bash
# ------------------------------------------------------------------------------
# step.sh: one views step, logged and timed
# ------------------------------------------------------------------------------

# usage: step.sh WORK NAME COMMAND...
work=$1
name=$2
shift 2
mkdir -p "$work/logs" "$work/times"
log=$work/logs/$name.log

start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s.%N)

verdict=ok
[ $status -eq 0 ] || verdict=FAILED
printf "%-28s %8.1f s  %s\n" "$name" "$(echo "$end - $start" | bc)" "$verdict" > "$work/times/$name.txt"
cat "$work/times/$name.txt"
if [ $status -ne 0 ]; then
  grep -E "^(FAIL|Error|\[ERROR)" "$log" | head -20
  echo "FAIL: $name, see $log"
fi
exit $status
