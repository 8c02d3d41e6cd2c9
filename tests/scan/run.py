#!/usr/bin/env python3
# ============================================================================
# run.py                 Scan shift simulation of every chain
# ============================================================================

import argparse
import fcntl
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "scan"
BENCH = HERE / "hawkweed_csu_scan_tb.sv"
SRAM_STUBS = HERE / "sram_stubs.v"
DEFAULT_ODB = ROOT / "build" / "flow" / "results" / "sky130hd" / "hawkweed_csu" / "base" / "6_final.odb"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
KIT_MODELS = [KIT / "primitives.v", KIT / "sky130_fd_sc_hd.v"]
KIT_PORTS = KIT / "sky130_fd_sc_hd__blackbox.v"

TOP = "hawkweed_csu"
CHAINS = 8
PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(PREFIX + r"sdfxtp_\d+$")
LOCKUP = re.compile(PREFIX + r"dlxtn_\d+$")
BUFFER = re.compile(PREFIX + r"(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(PREFIX + r"(inv|clkinv|clkinvlp|bufinv)_\d+$")

# Runs with the reset pins they hold low
RUNS = [
    ("released", []),
    ("rst_core", ["rst_core"]),
    ("rst_smp", ["rst_smp"]),
    ("rst_host", ["rst_host"]),
    ("all_reset", ["rst_core", "rst_smp", "rst_host"]),
]

EXPORT_TIMEOUT = 600
BUILD_TIMEOUT = 600
RUN_TIMEOUT = 1800
MARGIN = 64


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist export
# ----------------------------------------------------------------------------

# Cells without a signal pin (taps, fill, decap) are left out, because they
# carry nothing that shifts and have no model without power pins.
EXPORT_SCRIPT = """\
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] in {{SIGNAL CLOCK ANALOG}}}} {{ incr signals }}
    }}
    if {{$signals == 0}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def export_netlist(odb, work):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    if not odb.is_file():
        raise CheckError(f"database {odb} not found")
    netlist = work / "netlist.v"
    if netlist.exists():
        netlist.unlink()
    script = work / "export.tcl"
    script.write_text(EXPORT_SCRIPT.format(odb=odb, netlist=netlist))
    command = ["openroad", "-no_init", "-exit", "-threads", "2", str(script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=EXPORT_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad time-out after {EXPORT_TIMEOUT} s")
    (work / "export.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad exit code {result.returncode}, see {work / 'export.log'}")
    return netlist


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"netlist line {line}: unexpected '{match.group()}'")
        value = match.group()[1:] if kind == "escaped" else match.group()
        yield kind, value, match.start(), match.end()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.text = path.read_text()
        self.items = list(tokens(self.text))
        self.index = 0
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse(directions)

    # Tokens
    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None, None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None or (expected is not None and item[1] != expected):
            line = self.text.count("\n", 0, item[2] or len(self.text)) + 1
            raise CheckError(f"netlist line {line}: expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    # Net expressions, one name per bit
    def bits(self):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result += self.bits()
                if self.take()[1] == "}":
                    return result
        if kind == "number":
            self.take()
            width = re.match(r"(\d+)'", value)
            return [f"'{value}"] * (int(width.group(1)) if width else 1)
        if kind not in ("name", "escaped"):
            line = self.text.count("\n", 0, self.peek()[2] or len(self.text)) + 1
            raise CheckError(f"netlist line {line}: expected a net, found '{value}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.buses:
            high, low = self.buses[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def parse(self, directions):
        self.buses = {}
        while self.peek()[1] != "module":
            if self.peek()[0] is None:
                raise CheckError(f"no module in {self.path}")
            self.take()
        self.take("module")
        if self.take()[1] != TOP:
            raise CheckError(f"first module of {self.path} is not {TOP}")
        self.skip_statement()

        while True:
            kind, value, start, _ = self.peek()
            if kind is None:
                raise CheckError("netlist ends without endmodule")
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range() if self.peek()[1] == "[" else None
                names = [self.take()[1]]
                while self.take()[1] == ",":
                    names.append(self.take()[1])
                for name in names:
                    if width is not None:
                        self.buses[name] = width
                    if value != "wire":
                        for bit in self.bits_of(name):
                            self.ports[bit] = value
                continue
            if value == "assign":
                self.take()
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue

            # Cell instance
            cell = self.take()[1]
            if cell not in directions:
                raise CheckError(f"no model for cell {cell}")
            name = self.take()[1]
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = self.bits() if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            end = self.take(";")[3]
            self.instances[name] = (cell, pins, start, end)

        if not self.instances:
            raise CheckError(f"no cells in {self.path}")

        # Drivers
        self.drivers = {}
        for name, (cell, pins, _, _) in self.instances.items():
            for pin, nets in pins.items():
                if pin in directions[cell]:
                    for bit, net in enumerate(nets):
                        self.drivers[self.resolve(net)] = (name, pin, bit)

    def bits_of(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"pin {pin} of {instance} is not connected")
        return self.resolve(nets[0])


def output_pins():
    """Output pins of every kit cell and SRAM macro, by module name."""
    directions = {}
    for path in [KIT_PORTS, SRAM_STUBS]:
        if not path.is_file():
            raise CheckError(f"{path} not found")
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            body = match.group(2)
            directions[match.group(1)] = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\w+)", body))
    if not any(SCAN_FLOP.match(cell) for cell in directions):
        raise CheckError(f"no scan flop model in {KIT_PORTS}")
    return directions


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace_chains(netlist):
    """Follow scan data back from every scan_out to its scan_in."""
    for port, direction in [("scan_in", "input"), ("scan_out", "output")]:
        for chain in range(CHAINS):
            if netlist.ports.get(f"{port}[{chain}]") != direction:
                raise CheckError(f"netlist has no {direction} {port}[{chain}]")
    flops = {name for name, (cell, _, _, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if not flops:
        raise CheckError("netlist has no scan flops")

    chains = {}
    faults = []
    owner = {}
    for chain in range(CHAINS):
        net = netlist.resolve(f"scan_out[{chain}]")
        members = []
        lockups = 0
        inverted = False
        visited = set()
        fault = None
        while fault is None:
            if net == f"scan_in[{chain}]":
                break
            if netlist.ports.get(net) == "input":
                fault = f"starts at port {net}"
                break
            if net not in netlist.drivers:
                fault = f"net {net} has no driver"
                break
            instance, pin, _ = netlist.drivers[net]
            if instance in visited:
                fault = f"loops at {instance}"
                break
            visited.add(instance)
            cell = netlist.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "Q":
                members.append(instance)
                net = netlist.net(instance, "SCD")
            elif LOCKUP.match(cell) and pin == "Q":
                lockups += 1
                net = netlist.net(instance, "D")
            elif BUFFER.match(cell):
                net = netlist.net(instance, "A")
            elif INVERTER.match(cell):
                inverted = not inverted
                net = netlist.net(instance, "A")
            else:
                fault = f"passes {cell} {instance} (pin {pin})"
        if fault is not None:
            faults.append(f"chain {chain} {fault} after {len(members)} flops")
            continue
        for instance in members:
            owner.setdefault(instance, []).append(chain)
        chains[chain] = {"flops": len(members), "members": members, "lockups": lockups, "inverted": inverted}

    shared = sorted(name for name, owners in owner.items() if len(owners) > 1)
    if shared:
        faults.append(f"{len(shared)} scan flops on more than one chain, first {shared[0]}")
    if not faults:
        orphans = sorted(flops - set(owner))
        if orphans:
            faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    return chains, len(flops), faults


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

PIN = r"\.%s\s*\(([^()]*)\)"


def connection(netlist, instance, pin):
    _, _, start, end = netlist.instances[instance]
    found = re.findall(PIN % pin, netlist.text[start:end])
    if len(found) != 1:
        raise CheckError(f"cannot find pin {pin} of {instance}")
    return found[0]


def rewrite_pin(netlist, instance, pin, text):
    """The statement of one instance with a pin moved to other text."""
    _, _, start, end = netlist.instances[instance]
    return re.sub(PIN % pin, lambda match: f".{pin}({text})", netlist.text[start:end])


def write_broken(netlist, chains, mode, path):
    """A copy of the netlist with one chain damaged.

    Mode 'swap' exchanges the scan inputs of the middle flops of chains 2 and
    5. Mode 'enable' ties low the scan enable of the flop next to scan_in[3].
    That leaves the chain whole for the tracing, and only the shift shows it.
    The first flop is taken because no functional path leads from scan_in to
    its data input, whereas a flop inside a chain can have the same value on
    D as on SCD.
    """
    edits = {}
    if mode == "swap":
        first = chains[2]["members"][chains[2]["flops"] // 2]
        second = chains[5]["members"][chains[5]["flops"] // 2]
        edits[first] = rewrite_pin(netlist, first, "SCD", connection(netlist, second, "SCD"))
        edits[second] = rewrite_pin(netlist, second, "SCD", connection(netlist, first, "SCD"))
        summary = f"scan inputs of {first} (chain 2) and {second} (chain 5) exchanged"
    else:
        flop = chains[3]["members"][-1]
        edits[flop] = rewrite_pin(netlist, flop, "SCE", "1'b0")
        summary = f"scan enable of {flop} (chain 3) tied low"

    spans = sorted((netlist.instances[name][2], netlist.instances[name][3], text)
                   for name, text in edits.items())
    pieces = []
    position = 0
    for start, end, text in spans:
        pieces.append(netlist.text[position:start])
        pieces.append(text)
        position = end
    pieces.append(netlist.text[position:])
    path.write_text("".join(pieces))
    return summary


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build_bench(netlist, work):
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    sources = KIT_MODELS + [SRAM_STUBS, netlist, BENCH]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")

    # The kit models give every flop and latch a unit delay, so that a flop
    # late in the zero-delay clock tree still takes the old value of its
    # neighbour.
    image = work / "sim.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "hawkweed_csu_scan_tb",
               "-o", str(image)] + [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog time-out after {BUILD_TIMEOUT} s")
    (work / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        raise CheckError(f"iverilog exit code {result.returncode}, see {work / 'build.log'}")
    return image


def simulate(image, work, run, resets, cycles, seed):
    """One shift of all chains at once, with the given reset pins held low."""
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    stimulus = work / f"{run}.stimulus"
    response = work / f"{run}.response"
    stimulus.write_text("".join("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                                for cycle in range(cycles)))
    if response.exists():
        response.unlink()

    command = ["vvp", "-n", str(image), f"+stimulus={stimulus}", f"+response={response}",
               f"+cycles={cycles}"] + [f"+{reset}" for reset in resets]
    begin = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return pattern, None, f"vvp time-out after {RUN_TIMEOUT} s", RUN_TIMEOUT
    seconds = time.monotonic() - begin
    output = result.stdout + result.stderr
    (work / f"{run}.log").write_text(" ".join(command) + "\n" + output)
    if result.returncode != 0 or f"scan bench: DONE {cycles} cycles" not in output:
        return pattern, None, f"vvp exit code {result.returncode}, see {work / (run + '.log')}", seconds
    rows = response.read_text().split()
    if len(rows) != cycles + 1 or any(len(row) != CHAINS for row in rows):
        return pattern, None, f"{len(rows)} rows in {response}, {cycles + 1} expected", seconds
    return pattern, rows, None, seconds


def compare(pattern, rows, chain, flops, inverted):
    """Bits at scan_out against the pattern delayed by the chain length."""
    column = CHAINS - 1 - chain
    count = len(rows) - flops
    misses = 0
    unknown = 0
    first = None
    for bit in range(count):
        seen = rows[bit + flops][column]
        expected = str(pattern[bit] ^ int(inverted))
        if seen != expected:
            misses += 1
            unknown += seen not in "01"
            if first is None:
                first = bit
    return count, misses, unknown, first


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, default=None, help=f"database to export (default {DEFAULT_ODB})")
    source.add_argument("--netlist", type=Path, default=None, help="netlist from write_verilog")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan", help="output folder")
    parser.add_argument("--break", dest="damage", choices=["swap", "enable"], default=None,
                        help="run on a copy with one chain damaged")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time, at most 4")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    options = parser.parse_args()
    work = options.out.absolute()
    work.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()

    # Two runs in one folder would overwrite each other's responses.
    lock = open(work / "run.lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        print(f"scan: FAIL another run is using {work}")
        return 1

    try:
        # Netlist
        if options.netlist is not None:
            netlist_path = options.netlist.absolute()
            if not netlist_path.is_file():
                raise CheckError(f"netlist {netlist_path} not found")
        else:
            odb = (options.odb or DEFAULT_ODB).absolute()
            netlist_path = export_netlist(odb, work)
            print(f"scan: netlist {netlist_path} from {odb}")
        directions = output_pins()
        netlist = Netlist(netlist_path, directions)

        if options.damage is not None:
            chains, _, faults = trace_chains(netlist)
            if faults:
                raise CheckError(f"no copy broken, because the netlist already fails: {faults[0]}")
            broken = work / f"broken_{options.damage}.v"
            summary = write_broken(netlist, chains, options.damage, broken)
            print(f"scan: broken copy {broken}, {summary}")
            netlist_path = broken
            netlist = Netlist(netlist_path, directions)

        # Chains
        chains, flop_count, faults = trace_chains(netlist)
        for chain, shape in sorted(chains.items()):
            print(f"scan: chain {chain}  {shape['flops']:5d} flops  {shape['lockups']} lockup latches"
                  + ("  inverted" if shape["inverted"] else ""))
        for fault in faults:
            print(f"scan: structure FAIL {fault}")
        if faults:
            print(f"scan: FAIL {len(faults)} faults in the chain structure of {netlist_path}")
            return 1
        print(f"scan: {flop_count} scan flops, each on exactly one of {CHAINS} chains")

        # Shift
        image = build_bench(netlist_path, work)
        longest = max(shape["flops"] for shape in chains.values())
        cycles = 2 * longest + MARGIN
        jobs = max(1, min(options.jobs, 4))
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(simulate, image, work, run, resets, cycles, options.seed * 100 + index)
                       for index, (run, resets) in enumerate(RUNS)]
            results = [future.result() for future in futures]
    except (CheckError, OSError, ValueError) as error:
        print(f"scan: FAIL {error}")
        return 1

    # Verdict
    passed = 0
    total = 0
    for (run, resets), (pattern, rows, problem, seconds) in zip(RUNS, results):
        held = ", ".join(resets) if resets else "none"
        print(f"scan: run {run:10s} resets held low: {held}  {cycles} cycles  {seconds:.0f} s")
        for chain, shape in sorted(chains.items()):
            total += 1
            label = f"scan: run {run:10s} chain {chain}  {shape['flops']:5d} flops"
            if problem is not None:
                print(f"{label}  FAIL {problem}")
                continue
            count, misses, unknown, first = compare(pattern[chain], rows, chain, shape["flops"], shape["inverted"])
            if misses:
                print(f"{label}  {count} bits  FAIL {misses} wrong ({unknown} unknown), first at bit {first}")
            else:
                print(f"{label}  {count} bits  PASS")
                passed += 1

    elapsed = time.monotonic() - begin
    verdict = "PASS" if passed == total else "FAIL"
    print(f"scan: {verdict} {passed} of {total} chain shifts, {flop_count} flops, {elapsed:.0f} s")
    return 0 if passed == total else 1


if __name__ == "__main__":
    sys.exit(main())
