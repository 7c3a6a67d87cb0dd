#!/usr/bin/env bash
# runs the bench patch on the release's RTL and on each fault patch, each of which must make the run fail
set -u
cd "$(dirname "$0")/.."

out=$1
threads=$2
run=$3
bench_patch=$4
shift 4

# the release's RTL, then each fault patch in place of the change's RTL patch
cases=("release_rtl:")
for fault in "$@"; do
  cases+=("$(basename "$fault" .patch):$fault")
done

missed=0
for entry in "${cases[@]}"; do
  name=${entry%%:*}
  fault=${entry#*:}
  dir=$out/$name

  # patched copy
  rm -rf "$dir" && mkdir -p "$dir/src"
  cp -r rtl tb designs "$dir/src/"
  for base in ${ECO_BASE_PATCHES:-}; do
    patch -s -p1 --no-backup-if-mismatch -d "$dir/src" < "$base" || exit 1
  done
  if [ -n "$fault" ]; then
    patch -s -p1 --no-backup-if-mismatch -d "$dir/src" < "$fault" || exit 1
  fi
  patch -s -p1 --no-backup-if-mismatch -d "$dir/src" < "$bench_patch" || exit 1

  # bench build from the design description, with the cell models that sign-off would add
  read -r top period files < <(cd "$dir/src" && python3 -c 'import glob, json; \
    d = json.load(open("designs/acrux_rsb.json")); models = sorted(glob.glob("tb/models/*.sv")); \
    bench = [f for f in d["bench"]["files"] if f not in models]; \
    print(d["bench"]["top"], d["clocks"][0]["period_ns"], " ".join(d["files"] + models + bench))')

  # Compile the model unoptimized. Its largest generated file takes the compiler 1.5 minutes at -O0 and more than
  # 10 at -O1, and the run takes about a minute instead of 10 s.
  if ! (cd "$dir/src" && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module "$top" \
      -j "$threads" -MAKEFLAGS OPT_FAST=-O0 --Mdir ../obj -o bench $files) > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    exit 1
  fi

  # the wrong design must make the run print BENCH FAIL
  start=$(date +%s)
  (cd "$dir/src" && timeout 900 ../obj/bench +test="$run" +period_ns="$period") > "$dir/$run.log" 2>&1
  failures=$(grep -c 'BENCH FAIL' "$dir/$run.log")
  seconds=$(( $(date +%s) - start ))
  if [ "$failures" -gt 0 ]; then
    echo "$name: $run fails as it must, $failures BENCH FAIL lines in $seconds s"
    grep -m 3 'BENCH FAIL' "$dir/$run.log" | sed 's/^/  /'
  else
    echo "$name: $run gives no BENCH FAIL line, so the bench misses this fault ($dir/$run.log)"
    missed=$((missed + 1))
  fi
done

[ "$missed" -eq 0 ]
