#!/bin/bash
# Copies the register interface with the reset of read_valid taken out, so
# that rvalid stays unknown after reset while rready is held low.
set -e
source=$1
target=$2/slsc_reg_if.sv
mkdir -p "$2"
{
    echo "// made by checks/reset_x_break.sh from $source, reset of read_valid removed"
    sed '/read_ready <= 1.b0;/{n;/read_valid <= 1.b0;/d;}' "$source"
} > "$target"
if [ "$(grep -c 'read_valid <= 1.b0;' "$source")" -le "$(grep -c 'read_valid <= 1.b0;' "$target")" ]; then
    echo "no reset of read_valid found in $source"
    exit 1
fi
