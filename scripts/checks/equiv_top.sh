#!/bin/bash
# Next state of every register of the top: final netlist against synthesized
#
# Stands beside the item 'registers' of sign-off's check 'equiv' at the top,
# which failed in whole runs of release 1.1's configuration. It
# proves in Yosys, in functional mode (scan_en = 0, as the configuration's
# [[inserted]] hold), that each register of the final netlist has the same
# next state as the register of the same instance name in the synthesized
# netlist, with every register, latch and partition pin as a cut point, and
# that every output and every partition input is equal.
#
# The top's scan flops take their scan enable from a register, the clock
# unit's shift_enable, not from the port. Its hold is proved first, in each
# netlist: it resets to 0, and with scan_en = 0 and its own output 0 its next
# state is 0, so it stays 0 in functional mode. The main proof then ties it
# to 0 in both netlists.
#
# Not compared: scan_out (added by scan, tied low in synthesis), the clocks
# and resets of each register (sign-off's items 'clocks' and 'resets', which
# pass in the whole runs), and anything inside the partitions.

set -u
check=equiv_top
synth=${1:-}
final=${2:-}
view=${3:-}
out=${CHECK_OUT:-build/checks/$check}
limit=${CHECK_TIMEOUT:-1800}
enable_inst='u_clock_unit.shift_enable'

fail() {
    echo "$check: FAIL $*"
    exit 1
}

# Check the tools and the inputs
for tool in yosys python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
root=$(cd "$(dirname "$0")/../.." && pwd)
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
gate_model=$root/tb/models/ebc_kit_cells.v
for file in "$synth" "$final" "$view" "$liberty" "$gate_model"; do
    [ -s "$file" ] || fail "missing input '$file'"
done
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

# Read the registers of each netlist and the scan enable register's pins
python3 - "$synth" "$final" "$enable_inst" > "$out/netlists.txt" <<'EOF' || fail "could not read the netlists: $(tail -1 "$out/netlists.txt")"
import re, sys
synth, final, enable = sys.argv[1:4]
cell = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
result = {}
for side, path in (('gold', synth), ('gate', final)):
    registers = {}
    enable_pins = None
    for kind, name, body in cell.findall(open(path).read()):
        name = name.lstrip('\\')
        if re.match(r'sg13g2_s?df', kind):
            registers[name] = kind
            if name.split('$')[0] == enable:
                enable_pins = dict(pin.findall(body))
                enable_cell = name
    if enable_pins is None:
        print(f'no register {enable} in {path}')
        sys.exit(1)
    for key in ('D', 'Q'):
        if key not in enable_pins:
            print(f'register {enable} in {path} has no pin {key}')
            sys.exit(1)
    result[side] = (registers, enable_pins)
gold, gate = result['gold'][0], result['gate'][0]
if set(gold) != set(gate):
    missing = sorted(set(gold) ^ set(gate))
    print(f'the netlists have different registers: {len(missing)}, such as {missing[:3]}')
    sys.exit(1)
scan = sum(1 for kind in gate.values() if kind.startswith('sg13g2_sdf'))
print(f'REGISTERS {len(gold)} SCAN {scan}')
print(f'CELL {enable_cell}')
for side in ('gold', 'gate'):
    pins = result[side][1]
    print(f'ENABLE {side} {pins["D"]} {pins["Q"]}')
EOF
read -r _ registers _ scan_flops < <(grep '^REGISTERS ' "$out/netlists.txt")
[ -n "${registers:-}" ] || fail "no register count in $out/netlists.txt"
[ "$registers" -gt 0 ] || fail "no registers in $synth"
read -r _ _ gold_d gold_q < <(grep '^ENABLE gold ' "$out/netlists.txt")
read -r _ _ gate_d gate_q < <(grep '^ENABLE gate ' "$out/netlists.txt")
echo "$check: $registers registers in both netlists, $scan_flops of them scan flops in $final"

# Yosys script
# Yosys names each register's output after its instance (NAME.IQ, from the
# Liberty's ff group), so equiv_make pairs the registers by instance name once
# every other internal wire is hidden.
enable_cell=$(sed -n 's/^CELL //p' "$out/netlists.txt")
[ -n "$enable_cell" ] || fail "no instance $enable_inst in $final"
echo "scan_out" > "$out/blacklist.txt"
cat > "$out/equiv.ys" <<EOF
read_liberty -ignore_miss_func $liberty
read_liberty -lib $view
read_verilog $gate_model
proc
read_verilog $synth
rename ebc_top gold
read_verilog $final
rename ebc_top gate
flatten -noscopeinfo gold gate

# the scan enable register holds 0 in functional mode
design -save flat
async2sync
dffunmap
cd gold
sat -seq 1 -ignore_unknown_cells -verify -prove $gold_d 1'b0 -set scan_en 1'b0 -set $gold_q 1'b0
cd ..
cd gate
sat -seq 1 -ignore_unknown_cells -verify -prove $gate_d 1'b0 -set scan_en 1'b0 -set $gate_q 1'b0
cd ..
design -load flat

# keep the ports and the register and latch outputs, hold scan_en at 0
opt_clean
cd gold
select -set keep x:* t:\$_DFF_* %co:+[Q] w:* %i %u t:\$dlatch %co:+[Q] w:* %i %u
rename -hide w:* @keep %d
delete -input w:scan_en
connect -set scan_en 1'b0
cd ..
cd gate
select -set keep x:* t:\$_DFF_* %co:+[Q] w:* %i %u t:\$dlatch %co:+[Q] w:* %i %u
rename -hide w:* @keep %d
delete -input w:scan_en
connect -set scan_en 1'b0
cd ..
async2sync
cd gold
connect -set \\$enable_cell.IQ 1'b0
cd ..
cd gate
connect -set \\$enable_cell.IQ 1'b0
cd ..
opt_clean

equiv_make -blacklist $out/blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
EOF

# Run the proof
log=$out/equiv.log
start=$SECONDS
timeout "$limit" yosys -l "$log" -q "$out/equiv.ys" > /dev/null 2>&1
status=$?
[ $status = 124 ] && fail "yosys timed out after $limit s"
[ -s "$log" ] || fail "yosys wrote no log"
proofs=$(grep -c 'SAT proof finished - no model found: SUCCESS' "$log")
[ "$proofs" = 2 ] || fail "the scan enable register's hold was not proved in both netlists ($proofs of 2): $(grep -m1 -E 'ERROR|FAIL' "$log")"
[ $status = 0 ] || fail "yosys ended with status $status: $(grep -m1 -E 'ERROR|Unproven' "$log")"

# Judge
# Every register output must have been paired, and every pair proved.
paired=$(grep -cE 'Presumably equivalent wires: [^ ]*\.IQ_gold ' "$log")
line=$(grep -E 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$log" | tail -1)
[ -n "$line" ] || fail "no equiv_status summary in $log"
set -- $(echo "$line" | grep -oE '[0-9]+')
proven=$1
unproven=$2
echo "$check: $paired of $registers registers paired by name; $proven equalities proved, $unproven unproven ($((SECONDS - start)) s)"
[ "$paired" = "$registers" ] || fail "$paired of $registers registers paired by name"
[ "$unproven" = 0 ] || fail "$unproven equalities unproven"
echo "$check: PASS every register's next state, every output and every partition input equal the synthesized netlist's with scan_en = 0"
