#!/bin/sh
# Patched copy of the design sources: eco/source.sh FOLDER PATCH...
set -eu
out=$1
shift

rm -rf "$out"
mkdir -p "$out"
cp -a rtl tb design.json "$out/"
for patch_file in "$@"; do
    patch -p1 --no-backup-if-mismatch -d "$out" < "$patch_file"
done

# Sign-off reads design.json's paths from the project's root, so the copy's own files get its folder
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{out}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
echo "patched copy in $out"
