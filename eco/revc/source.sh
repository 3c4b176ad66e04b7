#!/bin/sh
set -eu
from=$1
copy=$2
patch_file=$(realpath "$3")
mkdir -p "$4"
work=$(cd "$4" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
parts="rtl tb model tests/cases tests/model tests/unit"
name=${SOURCE_NAME:-revc-source}
list=${SOURCE_LIST:-rtl/files.f}
design=${SOURCE_DESIGN:-design.json}
runs=${SOURCE_RUNS:-}
stamp=$work/copy.sha
next=$work/next

for part in $parts; do
    [ -d "$from/$part" ] || { echo "$name: $from/$part is missing"; exit 1; }
done

# CONTENT STAMP
# The copy is kept only while the sums of its inputs and of its own files are those recorded
# when it was built, so neither a changed input nor an edit inside the copy goes unseen,
# whatever the file dates say.
files=$(cd "$from" && find $parts -type f ! -path "*/__pycache__/*" ! -name "*.pyc" | LC_ALL=C sort)
inputs=$( {
    echo "$copy $list $runs"
    (cd "$from" && echo "$files" | xargs sha256sum && sha256sum "$design")
    (cd "$here" && sha256sum source.sh design_json.py)
    sha256sum < "$patch_file"
} | sha256sum | cut -d " " -f 1)

copy_sum() {
    (cd "$copy" && find . -type f ! -path "*/__pycache__/*" ! -name "*.pyc" | LC_ALL=C sort | xargs sha256sum) \
        | sha256sum | cut -d " " -f 1
}

if [ -d "$copy" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$inputs $(copy_sum)" ]; then
    echo "$name: $copy is up to date"
    exit 0
fi

# FRESH COPY
# The old copy goes first, so that a failed patch leaves no copy behind.
rm -f "$stamp"
rm -rf "$copy" "$next"
mkdir -p "$next"
echo "$files" | tar -cf "$work/inputs.tar" -C "$from" -T -
tar -xf "$work/inputs.tar" -C "$next"
rm "$work/inputs.tar"

if ! patch -p1 --forward --batch --fuzz=0 -d "$next" -i "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    rm -rf "$next"
    echo "$name: $3 does not apply to $from"
    exit 1
fi
grep "offset" "$work/patch.log" || true

# FILE LIST AND DESIGN DESCRIPTION
# The list's +define+ lines stay as they are.
sed -e "s|//.*||" -e "/^[[:space:]]*$/d" -e "s|^[[:space:]]*||" -e "/^+/!s|^|$copy/|" "$next/$list" > "$work/files.f"
mv "$work/files.f" "$next/$list"

# SOURCE_RUNS holds plusargs entries to add, separated by semicolons.
set -- --list "$from/$list"
old_ifs=$IFS
IFS=";"
for run in $runs; do
    set -- "$@" --run "$run"
done
IFS=$old_ifs
if ! "${PYTHON:-python3}" "$here/design_json.py" "$from/$design" "$copy" --built "$next" "$@" -o "$next/design.json"; then
    rm -rf "$next"
    exit 1
fi

mkdir -p "$(dirname "$copy")"
mv "$next" "$copy"
echo "$inputs $(copy_sum)" > "$stamp"
echo "$name: $copy rebuilt, $(grep -c "^patching file" "$work/patch.log") files patched"
