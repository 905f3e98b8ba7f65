#!/usr/bin/env bash
# Final view check
set -euo pipefail

folder=$1
file=$folder/$2

# Refuse a missing view or one older than the database it comes from
if [ ! -s "$file" ]; then
    echo "handoff: FAIL $file is missing or empty"
    exit 1
fi
if [ "$folder/6_final.odb" -nt "$file" ]; then
    echo "handoff: FAIL $file is older than $folder/6_final.odb"
    exit 1
fi
echo "handoff: $file, $(stat -c %s "$file") bytes"
