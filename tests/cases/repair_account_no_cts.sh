#!/bin/sh
# Layout folder without the clock stage's netlist

set -e
mkdir -p "$2"
for file in "$1"/*; do
  if [ "$(basename "$file")" != cts.v ]; then
    ln -s "$(realpath "$file")" "$2/"
  fi
done
