#!/usr/bin/env bash
# Equivalence of a netlist against the RTL
# usage: equiv.sh LEVEL NETLIST WORK_DIR
set -euo pipefail
level=$1
netlist=$2
work=$3

# The checker refuses paths through links, and inputs in its own folder
root=$(pwd -P)
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"

settings() {
    tclsh <<TCL
set ::env(PLATFORM_DIR) $PLATFORM_DIR
source flow/common/kit.tcl
source flow/$level/setup.tcl
set libs {}
foreach vt \$cell_vts { lappend libs {*}[cell_liberty \$vt] }
foreach macro \$macro_masters { lappend libs [macro_liberty \$macro] }
puts "top=\$top"
puts "libs=\"\$libs\""
puts "clocks=\"\$equiv_clocks\""
puts "constants=\"[join [lmap {name value} \$equiv_constants { format "%s: %s" \$name \$value }] {, }]\""
puts "removed=\"\$equiv_removed_ports\""
TCL
}
eval "$(settings)"

# Unpack the libraries next to the job
liberty=()
for lib in $libs; do
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/$name" ;;
        *) cp "$lib" "$work/in/$name" ;;
    esac
    liberty+=("'in/$name'")
done

# Write the reference from the RTL without the ports that layout drives
echo "equiv: writing the reference of $top"
remove=()
for port in $removed; do remove+=(--remove-port "$port"); done
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) "${remove[@]}" \
    --findings "$work/ref.findings" -o "$work/in/ref.v" $SYNTH_INCLUDE_FLAGS $SYNTH_RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# An x that the RTL leaves (a read past the end of an array) may take any value in the netlist
golden_x=free
if grep -q '^x' "$work/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves x values, so they match any value:"
    grep '^x' "$work/ref.findings" | sed 's/^/equiv:   /'
fi

# Copy the netlist with the same ports turned into wires
python3 - "$netlist" "$work/in/net.v" "$top" $removed <<'PY'
import re, sys
source, target, top, removed = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(([^;]*?)\)\s*;', text)
ports = [port.strip() for port in header.group(1).split(',')]
kept = ',\n    '.join(port for port in ports if port not in removed)
text = text[:header.start(1)] + '\n    ' + kept + text[header.end(1):]
for port in removed:
    text = re.sub(r'\boutput\s+(\[[^]]*\]\s*)?' + re.escape(port) + r'\s*;', lambda m: 'wire ' + (m.group(1) or '') + port + ';', text)
open(target, 'w').write(text)
PY

cp -r "$(cd "$STAGES" && pwd -P)" "$work/in/stages"

# Fill in the job
list() { local out=""; for word in "$@"; do out="$out${out:+, }$word"; done; echo "$out"; }
sed -e "s|@NETLIST@|'in/net.v'|" -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(list "${liberty[@]}")|" -e "s|@CLOCKS@|$(list $clocks)|" \
    -e "s|@CONSTANTS@|$constants|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|${FLOW_THREADS:-8}|" -e "s|@WALL@|${EQUIV_WALL:-1800}|" \
    "$root/tools/equiv_job.yaml" > "$work/job.yaml"

echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: exit $status"
exit $status
