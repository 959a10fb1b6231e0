#!/bin/sh
set -u

out_dir=$1
name=$2
model=$3
fault=$4
threads=$5
expected=$6
shift 6
limit=${MODEL_LIMIT:-300}

command -v rumur > /dev/null || { echo "$name: rumur missing (apt-get install rumur)"; exit 1; }
mkdir -p "$out_dir"
base=$out_dir/$name

# CONSTANTS
script="s/^  FAULT : [0-9]*;/  FAULT : $fault;/"
for setting in "$@"; do
  script="$script
s/^  ${setting%%=*} : [^;]*;/  ${setting%%=*} : ${setting#*=};/"
done
sed "$script" "$model" > "$base.m" || exit 1
for setting in "FAULT=$fault" "$@"; do
  grep -q "^  ${setting%%=*} : ${setting#*=};" "$base.m" || { echo "$name: no constant ${setting%%=*} in $model"; exit 1; }
done

# VERIFIER
rumur --threads "$threads" --pack-state off --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1 || { cat "$base.rumur.log"; echo "$name: rumur failed"; exit 1; }
cc -O2 -mcx16 -o "$base" "$base.c" -lpthread || { echo "$name: compile failed"; exit 1; }

# RUN
# The verifier exits 0 when it finds no error and 1 when it finds one. A time-out or
# any other status is a failure of the check in both cases.
start=$(date +%s)
timeout "$limit" stdbuf -oL "$base" > "$base.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$base.log" | tail -n 1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after $limit s"
  exit 1
fi
if [ "$expected" = "none" ]; then
  if [ "$status" -eq 0 ] && grep -q '^[[:space:]]*No error found\.$' "$base.log"; then
    echo "$name: PASS, no error found, $summary ($seconds s wall)"
    exit 0
  fi
  tail -n 8 "$base.log"
  echo "$name: FAIL, status $status"
  exit 1
fi

# A fault counts only when the property that it breaks is the one reported.
if [ "$status" -eq 1 ] && grep -qF "$expected" "$base.log"; then
  echo "$name: PASS, fails as expected ($expected), $summary ($seconds s wall)"
  exit 0
fi
grep -A1 'error trace for the error\|failed$\|violated' "$base.log" | head -n 4
echo "$name: FAIL, status $status, expected: $expected"
exit 1
