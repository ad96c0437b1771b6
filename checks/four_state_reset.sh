#!/usr/bin/env bash
# ===========================================================================
# four_state_reset.sh : four-state reset simulation of bse_top
# ===========================================================================
set -u -o pipefail

out_dir=${1:?output folder}
result=${2:?result file}
shift 2
rtl=("$@")

here=$(cd "$(dirname "$0")" && pwd)
bench=${BENCH:-$here/four_state_reset.sv}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
read -r -a cells <<< "${CELL_MODELS:-$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v}"
read -r -a srams <<< "${SRAM_MODELS:-tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/fakeram7_64x256.v}"
read -r -a cases <<< "${CASES:-both core lite}"
timeout_seconds=${TIMEOUT:-300}

mkdir -p "$out_dir" "$(dirname "$result")"
log=$out_dir/run.log
: > "$log"

fail() {
  printf 'FAIL\nreason %s\n' "$1" > "$result"
  cat "$result"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs and tools
# ---------------------------------------------------------------------------
for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing_tool_$tool"
done
[ ${#rtl[@]} -gt 0 ] || fail "no_rtl_files"
for file in "$bench" "${rtl[@]}" "${cells[@]}" "${srams[@]}"; do
  [ -f "$file" ] || fail "missing_file_$file"
done

# ---------------------------------------------------------------------------
# Registers under a reset
# ---------------------------------------------------------------------------
# opt_dff runs before flatten, so each $sdff keeps the instance path of the
# register it came from in its name.
cat > "$out_dir/cell_stubs.v" <<'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y); endmodule
EOF

TMPDIR=/tmp timeout "$timeout_seconds" yosys -q -l "$out_dir/yosys.log" -p "
  read_verilog -lib $out_dir/cell_stubs.v ${srams[*]}
  read_verilog ${rtl[*]}
  hierarchy -check -top bse_top
  proc
  opt_dff -nodffe
  flatten
  opt_clean
  write_json $out_dir/registers.json
" > /dev/null 2>&1 || { tail -5 "$out_dir/yosys.log"; fail "yosys_error"; }

python3 - "$out_dir/registers.json" "$out_dir/four_state_registers.vh" > "$out_dir/registers.txt" <<'EOF' || fail "register_listing_failed"
import collections
import json
import sys

design = json.load(open(sys.argv[1]))["modules"]["bse_top"]
# Groups of reset nets held together. The joint group (both resets, as at
# power-up) comes first, so that a register which either reset alone fixes
# belongs to that reset's group.
resets = [({"core_reset_n", "axil_reset_core_n"}, "joint"),
          ({"core_reset_n"}, "core"), ({"partition_reset_n"}, "core"), ({"axil_reset_n"}, "lite")]

names = collections.defaultdict(list)
nets = {}
for name, net in design["netnames"].items():
    if net.get("hide_name") or "$" in name:
        continue
    nets[name] = net
    for index, bit in enumerate(net["bits"]):
        names[bit].append((name, index))

drivers = {}
for cell in design["cells"].values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for index, bit in enumerate(bits):
                drivers[bit] = (cell, index)

# Value of a bit while the held reset nets are low, or None when it depends on more
def value(bit, held, depth=0):
    if bit in ("0", "1"):
        return int(bit)
    if not isinstance(bit, int):
        return None
    if any(name in held for name, _ in names.get(bit, [])):
        return 0
    if depth > 6 or bit not in drivers:
        return None
    cell, index = drivers[bit]
    kind = cell["type"]
    ports = cell["connections"]

    def at(port):
        bits = ports[port]
        return value(bits[index], held, depth + 1) if index < len(bits) else None

    def any_one(port):
        seen = [value(b, held, depth + 1) for b in ports[port]]
        return 1 if 1 in seen else 0 if all(v == 0 for v in seen) else None

    if kind == "$not":
        a = at("A")
        return None if a is None else 1 - a
    if kind in ("$and", "$or"):
        a, b = at("A"), at("B")
        stuck = 0 if kind == "$and" else 1
        if stuck in (a, b):
            return stuck
        return a if a is not None and a == b else None
    if kind == "$mux":
        select = value(ports["S"][0], held, depth + 1)
        if select is not None:
            return at("B" if select else "A")
        a, b = at("A"), at("B")
        return a if a is not None and a == b else None
    if index > 0:
        return None
    if kind == "$reduce_and":
        seen = [value(b, held, depth + 1) for b in ports["A"]]
        return 0 if 0 in seen else 1 if all(v == 1 for v in seen) else None
    if kind in ("$reduce_or", "$reduce_bool"):
        return any_one("A")
    if kind == "$logic_not":
        a = any_one("A")
        return None if a is None else 1 - a
    if kind in ("$logic_and", "$logic_or"):
        a, b = any_one("A"), any_one("B")
        stuck = 0 if kind == "$logic_and" else 1
        if stuck in (a, b):
            return stuck
        return a if a is not None and a == b else None
    return None

# A register bit belongs to a group when holding that group alone fixes its
# next value: the reset of an $sdff is active, or the D input of a $dff turns
# known (constant bits belong to no reset).
registers = collections.OrderedDict()
unnamed = 0
for cell_name, cell in sorted(design["cells"].items()):
    if cell["type"] not in ("$sdff", "$dff"):
        continue
    q = cell["connections"]["Q"]
    domains = [None] * len(q)
    for held, group in resets:
        if cell["type"] == "$sdff":
            active = int(cell["parameters"]["SRST_POLARITY"], 2) & 1
            if value(cell["connections"]["SRST"][0], held) == active:
                domains = [group] * len(q)
        else:
            for index, bit in enumerate(cell["connections"]["D"]):
                if value(bit, set()) is None and value(bit, held) is not None:
                    domains[index] = group
    prefix = ""
    if cell_name.startswith("$flatten\\"):
        prefix = cell_name[9:].split(".$", 1)[0].replace("\\", "") + "."
    for bit, domain in zip(q, domains):
        if domain is None:
            continue
        choices = names.get(bit, [])
        if not choices:
            unnamed += 1
            continue
        own = [c for c in choices if c[0].startswith(prefix)] or choices
        name, index = min(own, key=lambda c: (c[0].count("."), len(c[0])))
        registers.setdefault((domain, name), set()).add(index)

# one reference per run of adjacent bits
checks = []
for (domain, name), bits in registers.items():
    net = nets[name]
    if len(bits) == len(net["bits"]):
        checks.append((domain, name))
        continue
    bits = sorted(bits)
    start = bits[0]
    for low, high in zip(bits, bits[1:] + [None]):
        if high != low + 1:
            offset = net.get("offset", 0)
            if net.get("upto"):
                first, last = offset + len(net["bits"]) - 1 - start, offset + len(net["bits"]) - 1 - low
            else:
                first, last = offset + low, offset + start
            checks.append((domain, "%s[%d:%d]" % (name, max(first, last), min(first, last))))
            start = high

with open(sys.argv[2], "w") as out:
    out.write("localparam int REGISTER_COUNT = %d;\n" % len(checks))
    out.write("task automatic check_registers(input bit core_on, input bit lite_on, input bit joint_on);\n")
    for number, (domain, path) in enumerate(checks):
        reference = "dut." + path
        out.write('  if (%s_on) check_register(%d, "%s", $isunknown(%s), $sformatf("%%h", %s));\n'
                  % (domain, number, path, reference, reference))
    out.write("endtask\n")

count = collections.Counter(domain for domain, _ in checks)
print("registers_core %d" % count["core"])
print("registers_lite %d" % count["lite"])
print("registers_joint %d" % count["joint"])
print("register_bits_unnamed %d" % unnamed)
for domain, path in checks:
    print(domain, path)
EOF

# ---------------------------------------------------------------------------
# Compile and run each case
# ---------------------------------------------------------------------------
iverilog -g2012 -o "$out_dir/four_state_reset.vvp" -s four_state_reset -I "$out_dir" \
  "$bench" "${rtl[@]}" "${srams[@]}" "${cells[@]}" > "$out_dir/compile.log" 2>&1 \
  || { cat "$out_dir/compile.log"; fail "compile_error"; }

status=PASS
figures=()
for name in "${cases[@]}"; do
  timeout "$timeout_seconds" vvp -n "$out_dir/four_state_reset.vvp" "+case=$name" > "$out_dir/$name.log" 2>&1
  cat "$out_dir/$name.log" >> "$log"
  while read -r _ _ _ kind signal _; do
    figures+=("${name}_unknown_$kind $signal")
  done < <(grep '^UNKNOWN' "$out_dir/$name.log")
  summary=$(grep "^SUMMARY case=$name " "$out_dir/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    status=FAIL
    figures+=("${name}_run no_summary")
    continue
  fi
  for pair in ${summary#SUMMARY case=$name }; do
    figures+=("${name}_${pair%%=*} ${pair#*=}")
  done
  verdict=$(grep "^RESULT case=$name " "$out_dir/$name.log" | awk '{print $3}')
  [ "$verdict" = PASS ] || status=FAIL
done

{
  echo "$status"
  head -3 "$out_dir/registers.txt"
  printf '%s\n' "${figures[@]}"
} > "$result"
cat "$result"
[ "$status" = PASS ]
