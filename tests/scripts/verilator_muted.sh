#!/usr/bin/env bash
set -euo pipefail

# The bench is built as usual, then hidden behind a filter that drops every
# line saying PASS or passed, so a driver must fail each run.
real=${REAL_VERILATOR:-verilator}
"$real" "$@"

# BUILT BINARY
arguments=("$@")
folder=obj_dir
top=
name=
for ((i = 0; i < ${#arguments[@]} - 1; i++)); do
    case ${arguments[i]} in
        -Mdir | --Mdir) folder=${arguments[i + 1]} ;;
        --top-module | --top) top=${arguments[i + 1]} ;;
        -o) name=${arguments[i + 1]} ;;
    esac
done
binary=$(cd "$folder" && pwd)/${name:-V$top}
if [ ! -x "$binary" ]; then
    echo "verilator_muted: no binary at $binary" >&2
    exit 1
fi

# FILTER
mv "$binary" "$binary.real"
cat > "$binary" << EOF
#!/usr/bin/env bash
set -o pipefail
"$binary.real" "\$@" | grep -v "PASS\|passed"
EOF
chmod +x "$binary"
