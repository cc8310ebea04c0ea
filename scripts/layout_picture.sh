#!/bin/bash
# Layout pictures of the placed levels
#
# Usage: scripts/layout_picture.sh LEVEL DEF PNG
# Write the DEF first with 'make layout-def LEVEL=... LAYOUT_ODB=...'.

set -euo pipefail
if [ $# -ne 3 ]; then
    echo "usage: $0 LEVEL DEF PNG" >&2
    exit 1
fi
level=$1
def=$(realpath "$2")
png=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)

# Find the kit copy and, for the top, the partition's abstract
export PLATFORM_DIR=${PLATFORM_DIR:-$root/build/kit/asap7}
export PICTURE_DEF=$def
export PICTURE_PNG=$png
export PICTURE_PARTITION_LEF=
export PICTURE_PIXELS=1000
if [ "$level" = caracara_nmci ]; then
    PICTURE_PARTITION_LEF=$root/build/flow/nmci_partition/views/nmci_partition.lef
else
    PICTURE_PIXELS=640
fi
for file in "$def" "$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" ${PICTURE_PARTITION_LEF:+"$PICTURE_PARTITION_LEF"}; do
    if [ ! -f "$file" ]; then
        echo "layout_picture: $file is missing" >&2
        exit 1
    fi
done

# Draw offscreen in OpenROAD, and hold the picture under 300 KB
echo "layout_picture: drawing $level into $png"
QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit "$root/scripts/layout_picture.tcl" >/dev/null 2>&1 || true
if [ ! -s "$png" ]; then
    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit "$root/scripts/layout_picture.tcl"
    echo "layout_picture: no picture written" >&2
    exit 1
fi
size=$(stat -c %s "$png")
echo "layout_picture: $png, $((size / 1024)) KB"
if [ "$size" -gt 307200 ]; then
    echo "layout_picture: $png is over 300 KB" >&2
    exit 1
fi
