#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?a netlist to simulate}
work=${WORK_DIR:-$root/build/backend/scan_shift}
threads=${THREADS:-4}
mkdir -p "$work"
[ -f "$netlist" ] || { echo "scan_shift: FAIL no netlist $netlist"; exit 1; }

# CHAINS
# Each chain is traced from its scan_in port through SI pins to its scan_out port, across
# buffers and inverters. SDFHx1 has only QN, so every stage inverts, and the bench is told the
# length and polarity of each chain as the netlist gives them.
python3 - "$netlist" "$work" "$FLOW_HOME/platforms/asap7/lef" <<'EOF' || { echo "scan_shift: FAIL chain trace"; exit 1; }
import collections
import glob
import re
import sys

netlist, work, lef_dir = sys.argv[1:4]
chain_clocks = ["core_clk"] * 6 + ["cfg_clk", "fab_clk"]

# Pin directions from the LEFs
outputs = collections.defaultdict(set)
for path in glob.glob(f"{lef_dir}/*.lef"):
    master = None
    pin = None
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and master and words[1] == "OUTPUT":
            outputs[master].add(pin)

text = open(netlist).read()
module = re.search(r"^module\s+kokopu_srs\s*\((.*?)^endmodule", text, re.S | re.M).group(1)

# Nets and ports, with bus bits as single names
def bit_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name

ports = {}
groups = {}
for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", module, re.M):
    if high:
        for bit in range(int(low), int(high) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[bit_name(name)] = direction
    groups[name] = direction

aliases = {}
for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", module, re.M):
    aliases[bit_name(left)] = bit_name(right)

def net_of(name):
    name = bit_name(name)
    seen = set()
    while name in aliases and name not in seen:
        seen.add(name)
        name = aliases[name]
    return name

instances = {}
loads = collections.defaultdict(list)
drivers = {}
pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
for master, name, body in pattern.findall(module):
    if master in ("input", "output", "wire", "assign", "module"):
        continue
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
        if net.strip():
            pins[pin] = net_of(net)
    name = bit_name(name)
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs[master]:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

def passes(master):
    return re.match(r"(BUF|HB|INV)", master) is not None

def inverts(master):
    return master.startswith("INV")

# The scan input or output that a net reaches through buffers and inverters
def follow(net):
    found = []
    stack = [(net, 0)]
    while stack:
        net, inversions = stack.pop()
        if ports.get(net) == "output" and net.startswith("scan_out"):
            found.append(("port", net, inversions))
        for name, pin in loads[net]:
            master, pins = instances[name]
            if pin == "SI":
                found.append(("flop", name, inversions))
            elif passes(master) and "Y" in pins:
                stack.append((pins["Y"], inversions + inverts(master)))
    return found

def clock_root(net):
    for _ in range(200):
        if ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        master, pins = instances[name]
        net = pins.get("A") if passes(master) else pins.get("CLK")
        if net is None:
            return None
    return None

# Spare flops stay off the chains, tied, which the spare-cell check holds.
scan_flops = {name for name, (master, _) in instances.items()
              if master.startswith("SDF") and not name.startswith("spare_")}
errors = []
chains = []
on_chain = set()
for chain in range(8):
    start = f"scan_in[{chain}]"
    if start not in ports:
        errors.append(f"no port {start}")
        chains.append((0, 0))
        continue
    net, length, inversions, flops = start, 0, 0, []
    while True:
        found = follow(net)
        if len(found) != 1:
            errors.append(f"chain {chain} {'ends' if not found else 'branches'} after {length} flops at net {net}")
            break
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                errors.append(f"chain {chain} ends at {name}")
            break
        if name in on_chain:
            errors.append(f"chain {chain} meets {name} twice")
            break
        on_chain.add(name)
        flops.append(name)
        master, pins = instances[name]
        clock = clock_root(pins.get("CLK", ""))
        if clock != chain_clocks[chain]:
            errors.append(f"chain {chain} flop {name} is clocked by {clock}, not {chain_clocks[chain]}")
        length += 1
        inversions += 1
        if "QN" not in pins:
            errors.append(f"chain {chain} flop {name} has no QN connection")
            break
        net = pins["QN"]
    chains.append((length, inversions % 2))
    print(f"scan_shift: chain {chain} traced, {length} flops on {chain_clocks[chain]}, {'inverting' if inversions % 2 else 'upright'}")

if scan_flops - on_chain:
    errors.append(f"{len(scan_flops - on_chain)} scan flops on no chain, such as {sorted(scan_flops - on_chain)[0]}")
for error in errors:
    print(f"scan_shift: FAIL {error}")

# Bench parameters
with open(f"{work}/scan_chains.svh", "w") as out:
    out.write("localparam int CHAIN_LENGTH [8] = '{%s};\n" % ", ".join(str(length) for length, _ in chains))
    out.write("localparam bit CHAIN_INVERTS [8] = '{%s};\n" % ", ".join(str(parity) for _, parity in chains))

# Instance with the netlist's own port names
shift_ports = ("core_clk", "cfg_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out")
connections = []
for port, direction in groups.items():
    base = re.sub(r"\[\d+\]$", "", bit_name(port))
    if base in shift_ports:
        local = bit_name(port)
    elif direction == "input":
        local = "'0"
    else:
        local = ""
    written = f"{port} " if port.startswith("\\") else port
    connections.append(f"  .{written}({local})")
with open(f"{work}/scan_dut.svh", "w") as out:
    out.write("kokopu_srs dut (\n" + ",\n".join(connections) + "\n);\n")

# Clock gates and physical cells, which Liberty leaves out
with open(f"{work}/extra_cells.v", "w") as out:
    for master in sorted({master for master, _ in instances.values()}):
        if master.startswith("ICG"):
            out.write(f"""module {master} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            out.write(f"module {master} ();\nendmodule\n")
sys.exit(1 if errors else 0)
EOF

# CELL MODELS
# Functional models come from the SS Liberty of every flavour that the netlist uses.
libraries=()
for flavour in LVT SLVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*; do
      libraries+=("$file")
    done
  done
done
{
  for file in "${libraries[@]}"; do
    case $file in
      *.gz) zcat "$file" > "$work/$(basename "${file%.gz}")"; echo "read_liberty -ignore_miss_func $work/$(basename "${file%.gz}")" ;;
      *) echo "read_liberty -ignore_miss_func $file" ;;
    esac
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; echo "scan_shift: FAIL cell models"; exit 1; }
rm -f "$work"/asap7sc7p5t_*.lib

# SIMULATION
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  -I"$work" -Mdir "$work/obj" -o scan_shift \
  "$root/tests/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$work/extra_cells.v" "$root"/tb/models/*.sv \
  > "$work/build.log" 2>&1 || { grep -m 10 "%Error" "$work/build.log"; echo "scan_shift: FAIL build"; exit 1; }
"$work/obj/scan_shift" > "$work/sim.log" 2>&1 || true
grep "^scan_shift:" "$work/sim.log" || true
[ "$(grep '^scan_shift:' "$work/sim.log" | tail -1)" = "scan_shift: PASS" ]
