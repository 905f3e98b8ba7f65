#!/usr/bin/env bash
# Netlist bench build with Verilator
set -euo pipefail

folder=$1
top=$2
jobs=$3
shift 3

# Check the sources
for item in "$@"; do
    case $item in
        -*|+*) ;;
        *)
            if [ ! -f "$item" ]; then
                echo "verilate: FAIL $item is missing"
                exit 1
            fi
            ;;
    esac
done

# Compare the inputs with the last build
# A bench with eight slices takes minutes to compile, so the build is kept while
# the command line and the md5 of every source stay the same.
mkdir -p "$folder"
{
    echo "$top $jobs $*"
    for item in "$@"; do
        [ -f "$item" ] && md5sum "$item"
    done
    true
} > "$folder/inputs.md5.new"
if [ -x "$folder/obj/V$top" ] && cmp -s "$folder/inputs.md5.new" "$folder/inputs.md5"; then
    rm "$folder/inputs.md5.new"
    echo "verilate: $folder/obj/V$top is up to date"
    exit 0
fi

# Build the bench
rm -rf "$folder/obj" "$folder/inputs.md5"
echo "verilate: building V$top in $folder, log in $folder/build.log"
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --timescale 1ns/1ps --x-initial unique -j "$jobs" \
        --top-module "$top" -Mdir "$folder/obj" "$@" > "$folder/build.log" 2>&1; then
    tail -20 "$folder/build.log"
    echo "verilate: FAIL build of V$top"
    exit 1
fi
mv "$folder/inputs.md5.new" "$folder/inputs.md5"
echo "verilate: V$top built in $((SECONDS - start)) s"
