#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_capture.py    Scan capture with lane polarity inversion
# ----------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import sys
import time
import tomllib

from simulation import MODELS, ROOT, design_models, run

CHAINS = 8
LANES = 8
WORD_BITS = 20
MAX_CYCLES = 4096
SPARE_PREFIX = "spare_"

LANE_WORD = re.compile(r"^u_lnk_datapath\.g_lane\[(\d+)\]\.u_lane\.lane_word\[(\d+)\]\$")
INVERT = re.compile(r"^u_lnk_datapath\.g_lane\[(\d+)\]\.u_lane\.invert\$")
INVERT_LOAD = re.compile(r"^u_lnk_datapath\.invert_load\$")
# the link shadow holds {lane_invert, lane_enable, raw10}
SHADOW = re.compile(r"^u_lnk_config\.shadow\[(\d+)\]\$")
SHADOW_INVERT_BASE = 1 + LANES

SHADOW_BITS = 2 * LANES + 1
SHADOW_ENABLE_BASE = 1

# Buffer clear, push handshake and ring node registers by their RTL names
OVERLAP = [f"u_read_handoff.overlap[{bit}]" for bit in range(16)]
CLEAR_REQ = "u_read_handoff.clear_req"
CLEAR_ACK_SYNC = "u_read_handoff.u_clear_ack_sync.stage2"
CLEAR_TAKEN = "u_write_unit.clear_taken"
PUSH_REQ_SYNC = "u_lnk_config.u_req_sync.stage2"
PUSH_ACK = "u_lnk_config.ack"
PUSH_DATA = [f"u_ring_ctrl.u_lnk_push.data[{bit}]" for bit in range(SHADOW_BITS)]
SHADOW_NAMES = [f"u_lnk_config.shadow[{bit}]" for bit in range(SHADOW_BITS)]
NODE_POSITION = [f"u_ring_ctrl.u_node.position[{bit}]" for bit in range(3)]
NODE_READ = "u_ring_ctrl.u_node.read_frame"
NODE_WRITE = "u_ring_ctrl.u_node.write_frame"
NODE_BYTE = [f"u_ring_ctrl.u_node.in_data_q[{bit}]" for bit in range(8)]
NODE_SHIFT = [f"u_ring_ctrl.u_node.shift[{bit}]" for bit in range(32)]

# Each destination's push handshake from the ring's request to the
# acknowledge, one stage a capture edge. From release 2.3 the acknowledge
# takes the synchronized request whatever the clear.
HANDSHAKES = {
    "pix": ["u_ring_ctrl.u_pix_push.req", "u_pix_config.u_req_sync.stage1", "u_pix_config.u_req_sync.stage2",
            "u_pix_config.ack"],
    "lnk": ["u_ring_ctrl.u_lnk_push.req", "u_lnk_config.u_req_sync.stage1", PUSH_REQ_SYNC, PUSH_ACK],
}
HANDSHAKE_NAMES = [name for names in HANDSHAKES.values() for name in names]

NAMED = (OVERLAP + [CLEAR_REQ, CLEAR_ACK_SYNC, CLEAR_TAKEN] + PUSH_DATA + SHADOW_NAMES + HANDSHAKE_NAMES
         + NODE_POSITION + [NODE_READ, NODE_WRITE] + NODE_BYTE + NODE_SHIFT)

# Registers of release 2.4: the flush after a ring reset and the launch
# edge of each push, the clear hold level and its return, and the status
# snapshot loops, whose ends now follow their own domain's reset alone
PUSH_SIDES = {domain: f"u_ring_ctrl.u_{domain}_push" for domain in HANDSHAKES}
FLUSH_SYNC = {domain: f"u_{domain}_config.u_flush_sync.stage2" for domain in HANDSHAKES}
FLUSH_LOOPS = {domain: [f"{side}.flush", f"u_{domain}_config.u_flush_sync.stage1", FLUSH_SYNC[domain],
                        f"{side}.u_flushed_sync.stage1", f"{side}.u_flushed_sync.stage2"]
               for domain, side in PUSH_SIDES.items()}
PUSH_STATE = {domain: {part: f"{side}.{part}" for part in ("flush", "flush_done", "ready", "launch", "req")}
              | {"ack_sync": f"{side}.u_ack_sync.stage2", "flushed_sync": f"{side}.u_flushed_sync.stage2"}
              for domain, side in PUSH_SIDES.items()}
CLEAR_HOLD = "u_read_handoff.clear_hold"
HOLD_PENDING = "u_read_handoff.hold_pending"
CLEAR_SEEN = "u_read_handoff.clear_seen"
EPOCH_TAKEN_SYNC = "u_read_handoff.u_epoch_taken_sync.stage2"
HOLD_LOOP = [CLEAR_HOLD, "u_ring_ctrl.u_hold_sync.stage1", "u_ring_ctrl.u_hold_sync.stage2", "u_ring_ctrl.hold_seen",
             "u_read_handoff.u_epoch_taken_sync.stage1", EPOCH_TAKEN_SYNC]
SNAPSHOT_WIDTHS = {"pix": 48, "lnk": 32}
SNAPSHOT_LOOPS = {domain: [f"u_ring_ctrl.u_{domain}_snapshot.req", f"u_{domain}_status.u_req_sync.stage1",
                           f"u_{domain}_status.u_req_sync.stage2", f"u_{domain}_status.ack",
                           f"u_ring_ctrl.u_{domain}_snapshot.u_ack_sync.stage1",
                           f"u_ring_ctrl.u_{domain}_snapshot.u_ack_sync.stage2"]
                  for domain in SNAPSHOT_WIDTHS}
SNAPSHOT_HOLDS = {domain: [f"u_{domain}_status.hold[{bit}]" for bit in range(width)]
                  for domain, width in SNAPSHOT_WIDTHS.items()}

NEW_NAMED = list(dict.fromkeys(
    [name for names in FLUSH_LOOPS.values() for name in names]
    + [name for parts in PUSH_STATE.values() for name in parts.values()]
    + HOLD_LOOP + [HOLD_PENDING, CLEAR_SEEN]
    + [name for names in SNAPSHOT_LOOPS.values() for name in names]
    + [name for names in SNAPSHOT_HOLDS.values() for name in names]))

# A clear sets lane_enable to ones and raw10 to zero and leaves lane_invert
# to the push.
SHADOW_CLEARED = {bit: int(SHADOW_ENABLE_BASE <= bit < SHADOW_INVERT_BASE)
                  for bit in range(SHADOW_INVERT_BASE)}
SHADOW_FIELDS = (["raw10"] + [f"lane_enable lane {lane}" for lane in range(LANES)]
                 + [f"lane_invert lane {lane}" for lane in range(LANES)])

ADDRESS_BYTE = 1
ID_ADDRESS = 0x00
ID_VALUE = 0x5EC00808

# Captures with the push data and the shadow's lane_invert bits apart in
# every lane. In the first two the buffer clear is active and a push loads
# the shadow. The first holds the polarity copies and reads ID at the ring
# node's address byte, and the second loads the copies from the shadow. The
# third has the clear active with the link acknowledge still high, and the
# fourth a load with no clear. The fifth meets a request with the flush
# seen in both destinations, so nothing loads and neither acknowledge
# rises, and its clear hold synchronizer stages stand apart. Each
# handshake gives the request, both
# synchronizer stages and the acknowledge as shifted in, so that every
# stage takes both values across the four.
DIRECTED = [
    {"label": "clear held", "push": 0x55, "invert_load": 0, "read_id": True, "clear": 1,
     "handshakes": {"pix": (1, 0, 1, 0), "lnk": (0, 0, 1, 0)}},
    {"label": "clear loaded", "push": 0xAA, "invert_load": 1, "read_id": False, "clear": 1,
     "handshakes": {"pix": (0, 1, 1, 0), "lnk": (1, 1, 1, 0)}},
    {"label": "clear acknowledged", "push": 0x0F, "invert_load": 0, "read_id": False, "clear": 1,
     "handshakes": {"pix": (0, 1, 0, 1), "lnk": (1, 0, 0, 1)}},
    {"label": "load without clear", "push": 0xF0, "invert_load": 1, "read_id": False, "clear": 0,
     "handshakes": {"pix": (1, 0, 1, 0), "lnk": (0, 1, 1, 0)}},
    {"label": "flush held", "push": 0x3C, "invert_load": 0, "read_id": False, "clear": 0, "flush": 1,
     "hold_sync": (1, 0), "handshakes": {"pix": (1, 1, 1, 0), "lnk": (0, 1, 1, 0)}},
]

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SET_FLOP = re.compile(r"\$_DFFE?_[NP][NP]1[NP]?_")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_")
XOR = re.compile(r"^sg13g2_x(n?)or2_\d+$")

# Register kinds as the bench reads them
NONE, UNCHANGED, COMPLEMENT, SRAM_FED, INVERT_REGISTER = range(5)

# Set b inverts the lanes whose number has bit b set, and the last set the
# even lanes, so that every lane is inverted in some set and every two lanes
# are apart in one. A lane wired to another lane's copy then fails.
DEFAULT_LANE_SETS = ["1,3,5,7", "2,3,6,7", "4,5,6,7", "0,2,4,6"]


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\],;.:=\#])
""", re.X | re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"unreadable netlist text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            result.append(("name", match.group(kind)[1:]))
        elif kind:
            result.append((kind, match.group(kind)))
    return result


def cell_outputs(paths):
    """Output pins of every cell and macro model"""
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b(?:\s*\[[^\]]*\])?([^;]*);", module.group(2)):
                pins.update(pin.strip() for pin in declaration.group(1).split(",") if pin.strip())
            outputs.setdefault(module.group(1), pins)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as source:
            self.text = source.read()
        self.outputs = outputs
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.parse(tokens(self.text))

    def parse(self, items):
        index = 0

        def peek(offset=0):
            return items[index + offset] if index + offset < len(items) else ("end", "")

        def take(expected=None):
            nonlocal index
            item = peek()
            if expected is not None and item[1] != expected:
                raise TraceError(f"netlist: expected {expected!r}, found {item[1]!r}")
            index += 1
            return item[1]

        def span():
            if peek()[1] != "[":
                return None
            take("[")
            high = int(take())
            low = high
            if peek()[1] == ":":
                take(":")
                low = int(take())
            take("]")
            return high, low

        def expand(name, bits):
            bits = bits or self.ranges.get(name)
            if bits is None:
                return [name]
            high, low = bits
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

        def expression():
            item = peek()
            if item[1] == "{":
                take("{")
                nets = []
                while peek()[1] != "}":
                    nets += expression()
                    if peek()[1] == ",":
                        take(",")
                take("}")
                return nets
            if item[0] == "number":
                take()
                width, quote, value = item[1].partition("'")
                digits = re.sub(r"[^01xXzZ]", "", value[1:]) if value[:1] in ("b", "B") else "0"
                return [f"constant:{digit}" for digit in digits.rjust(int(width) if quote else 1, "0")]
            if item[0] == "name":
                return expand(take(), span())
            return []

        while peek()[0] != "end":
            word = take()
            if word == "module":
                if self.instances or self.ports:
                    raise TraceError("netlist: more than one module")
                take()
                while take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                bits = span()
                while True:
                    name = take()
                    if bits is not None:
                        self.ranges[name] = bits
                    if word != "wire":
                        for net in expand(name, bits):
                            self.ports[net] = word
                            if word == "input":
                                self.driver[net] = ("port", net)
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise TraceError("netlist: an assignment joins buses of unequal width")
                for target, source in zip(left, right):
                    name = f"assign:{target}"
                    self.add(name, "assign", {"A": [source], "X": [target]})
            elif word == "endmodule":
                continue
            else:
                master = word
                if peek()[1] == "#":
                    raise TraceError(f"netlist: parameters on an instance of {master}")
                name = take()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                self.add(name, master, pins)

    def add(self, name, master, pins):
        if master != "assign" and master not in self.outputs:
            raise TraceError(f"netlist: no model for {master} ({name})")
        outputs = {"X"} if master == "assign" else self.outputs[master]
        self.instances[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("constant:"):
                    continue
                if pin in outputs:
                    if net in self.driver:
                        raise TraceError(f"netlist: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            raise TraceError(f"{instance} pin {pin} is not one net")
        return nets[0]

    def spelling(self, net):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", net)
        if re.fullmatch(r"[A-Za-z_]\w*", net) or (match and match.group(1) in self.ranges):
            return net
        return "\\" + net + " "

    def instance_text(self, name):
        match = re.search(r"^\s*\S+\s+" + re.escape(self.spelling(name).rstrip()) + r"\s*\(.*?\);",
                          self.text, re.M | re.S)
        if not match:
            raise TraceError(f"instance {name} not found in the netlist text")
        return match.start(), match.end()

    def trace_back(self, net):
        """The flop or port that drives net through buffers and inverters,
        with the number of inversions on the way"""
        inversions = 0
        for _ in range(1000):
            if net.startswith("constant:"):
                raise TraceError(f"tied to {net.partition(':')[2]}")
            source = self.driver.get(net)
            if source is None:
                raise TraceError(f"{net} is undriven")
            name, pin = source
            if name == "port":
                return ("port", net, inversions)
            master = self.instances[name][0]
            if BUFFER.match(master) or master == "assign":
                net = self.net(name, "A")
            elif INVERTER.match(master):
                inversions ^= 1
                net = self.net(name, "A")
            elif master.startswith("sg13g2_and2_") and name.startswith("scan_seam_"):
                # a chain's seam between two domains, gated by scan_mode on B
                net = self.net(name, "A")
            elif REGISTER.match(master) and pin in ("Q", "Q_N"):
                return ("flop", name, inversions ^ (pin == "Q_N"))
            else:
                raise TraceError(f"{net} is driven by {master} {name}")
        raise TraceError(f"{net} runs through a loop of buffers")


# ----------------------------------------------------------------------
# Chains and register kinds
# ----------------------------------------------------------------------

def trace_chains(netlist):
    """Each chain from scan_in to scan_out as (flop, inversions into SCD)
    pairs, with the inversions from the last flop to scan_out"""
    chains = []
    owner = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        if netlist.ports.get(port) != "output":
            raise TraceError(f"chain {chain}: no output port {port}")
        try:
            kind, name, out_inversions = netlist.trace_back(port)
            if kind != "flop":
                raise TraceError(f"{port} comes from port {name}")
            flops = []
            while True:
                if name in owner:
                    raise TraceError(f"{name} is reached again (already on chain {owner[name]})")
                if not SCAN_FLOP.match(netlist.instances[name][0]):
                    raise TraceError(f"{name} is no scan flop")
                owner[name] = chain
                kind, source, inversions = netlist.trace_back(netlist.net(name, "SCD"))
                flops.append((name, inversions))
                if kind == "port":
                    if source != f"scan_in[{chain}]":
                        raise TraceError(f"{name} shifts from port {source}")
                    break
                name = source
        except TraceError as error:
            raise TraceError(f"chain {chain} can't be traced: {error}") from None
        flops.reverse()
        chains.append((flops, out_inversions))

    # A spare flop whose Q has a load was taken by a metal change and is a
    # functional register off the chains, listed with the others
    registers = [name for name, (master, _) in netlist.instances.items() if REGISTER.match(master)]
    used = {name for name in registers if name.startswith(SPARE_PREFIX)
            and any(netlist.loads.get(net) for net in netlist.instances[name][1].get("Q", []))}
    spares = [name for name in registers if name.startswith(SPARE_PREFIX) and name not in used]
    off_chain = sorted(name for name in registers if name not in owner and
                       (not name.startswith(SPARE_PREFIX) or name in used))
    return chains, spares, off_chain


def cone_forward(netlist, nets):
    """Registers whose D input is reached from nets through logic"""
    reached = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if REGISTER.match(master):
                if pin == "D":
                    reached.add(name)
            elif not MACRO.match(master):
                outputs = {"X"} if master == "assign" else netlist.outputs[master]
                for output in outputs:
                    pending += [n for n in pins.get(output, []) if not n.startswith("constant:")]
    return reached


def cone_backward(netlist, nets):
    """Registers that reach nets through logic"""
    reached = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("constant:"):
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name, _ = source
        master, pins = netlist.instances[name]
        if REGISTER.match(master):
            reached.add(name)
        elif not MACRO.match(master):
            outputs = {"X"} if master == "assign" else netlist.outputs[master]
            for pin, pin_nets in pins.items():
                if pin not in outputs:
                    pending += pin_nets
    return reached


def find_registers(chains):
    """Lane word, polarity, polarity shadow and load registers by name"""
    found = {}
    for flops, _ in chains:
        for name, _ in flops:
            for kind, pattern in (("lane_word", LANE_WORD), ("invert", INVERT), ("shadow", SHADOW),
                                  ("invert_load", INVERT_LOAD)):
                match = pattern.match(name)
                if match:
                    key = (kind,) + tuple(int(group) for group in match.groups())
                    if key in found:
                        raise TraceError(f"{found[key]} and {name} are both {kind}")
                    found[key] = name
    wanted = [("lane_word", lane, bit) for lane in range(LANES) for bit in range(WORD_BITS)]
    wanted += [("invert", lane) for lane in range(LANES)]
    wanted += [("shadow", SHADOW_INVERT_BASE + lane) for lane in range(LANES)]
    wanted += [("invert_load",)]
    missing = [" ".join(map(str, key)) for key in wanted if key not in found]
    if missing:
        raise TraceError(f"no chain register for {', '.join(missing[:8])}"
                         + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))
    return ({(lane, bit): found[("lane_word", lane, bit)] for lane in range(LANES) for bit in range(WORD_BITS)},
            {lane: found[("invert", lane)] for lane in range(LANES)},
            {lane: found[("shadow", SHADOW_INVERT_BASE + lane)] for lane in range(LANES)},
            found[("invert_load",)])


def named_registers(netlist, chains, names=NAMED):
    """Chain registers of the clear, the push and the ring node by RTL name,
    and the names of those whose flop holds the complement"""
    wanted = set(names)
    found = {}
    for flops, _ in chains:
        for name, _ in flops:
            base = name.split("$")[0]
            if base in wanted:
                if base in found:
                    raise TraceError(f"{found[base]} and {name} are both {base}")
                found[base] = name
    missing = [base for base in names if base not in found]
    if missing:
        raise TraceError(f"no chain register for {', '.join(missing[:8])}"
                         + (f" and {len(missing) - 8} more" if len(missing) > 8 else ""))

    # A register that resets to one is mapped to a flop that resets to zero
    # between two inverters. Where no net carries the register's own name,
    # its kind in the instance name tells the polarity.
    inverted = set()
    for base, name in found.items():
        if base in netlist.driver:
            _, source, inversions = netlist.trace_back(base)
            if source != name:
                raise TraceError(f"net {base} comes from {source}, not {name}")
        else:
            inversions = bool(SET_FLOP.search(name))
        if inversions:
            inverted.add(base)
    return found, inverted


def sram_registers(netlist):
    outputs, inputs = [], []
    for name, (master, pins) in netlist.instances.items():
        if MACRO.match(master):
            for pin, nets in pins.items():
                (outputs if pin in netlist.outputs[master] else inputs).extend(nets)
    return cone_forward(netlist, outputs), cone_backward(netlist, inputs)


def compress(names):
    """Bus bits as name[high:low] runs"""
    groups = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\](\$.*)?", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    result = []
    for base, bits in sorted(groups.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            result.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
    return result + sorted(singles)


# ----------------------------------------------------------------------
# One capture on two copies of the netlist
# ----------------------------------------------------------------------

def capture(design, lanes, seed, work, timeout, path, preset=None, label=None):
    """Shift one random state, with preset registers in place, into both
    copies, with the polarity bits of lanes set in the inverted copy only,
    capture once and compare. Returns the passed and failed checks and the
    registers that missed."""
    chains = design["chains"]
    lane_words, inverts = design["lane_words"], design["inverts"]
    sram_fed = design["sram_fed"]
    cycles = max(len(flops) for flops, _ in chains)
    generator = random.Random(seed)
    label = label or f"lanes {' '.join(map(str, lanes))}"

    # Register kinds and the shifted-in states
    kinds = {}
    for flops, _ in chains:
        for name, _ in flops:
            kinds[name] = SRAM_FED if name in sram_fed else UNCHANGED
    for lane in lanes:
        for bit in range(WORD_BITS):
            kinds[lane_words[(lane, bit)]] = COMPLEMENT
        kinds[inverts[lane]] = INVERT_REGISTER
    state = {name: generator.getrandbits(1) for name in kinds}
    state.update(preset or {})
    for lane in range(LANES):
        state[inverts[lane]] = 0

    # Stream files, one line a cycle with chain 7 on the left
    os.makedirs(work, exist_ok=True)
    streams = {"inverted": [[0] * CHAINS for _ in range(cycles)],
               "plain": [[0] * CHAINS for _ in range(cycles)]}
    kind_lines = [[NONE] * CHAINS for _ in range(cycles)]
    samples = {}
    for chain, (flops, out_inversions) in enumerate(chains):
        length = len(flops)
        parity = 0
        parities = []
        for name, inversions in flops:
            parity ^= inversions
            parities.append(parity)
        for position, (name, _) in enumerate(flops):
            cycle = cycles - 1 - position
            streams["plain"][cycle][chain] = state[name] ^ parities[position]
            inverted = 1 if kinds[name] == INVERT_REGISTER else state[name]
            streams["inverted"][cycle][chain] = inverted ^ parities[position]
            sample = length - 1 - position
            kind_lines[sample][chain] = kinds[name]
            samples[(chain, sample)] = (name, parities[-1] ^ parities[position] ^ out_inversions)

    files = {}
    for copy, lines in streams.items():
        files[copy] = os.path.join(work, f"stream_{copy}.mem")
        with open(files[copy], "w") as stream:
            stream.writelines("".join(str(bit) for bit in reversed(line)) + "\n" for line in lines)
    files["kinds"] = os.path.join(work, "kinds.mem")
    with open(files["kinds"], "w") as stream:
        stream.writelines("".join(f"{kind:x}" for kind in reversed(line)) + "\n" for line in kind_lines)
    files["dump"] = os.path.join(work, "captured.txt")
    if os.path.exists(files["dump"]):
        os.remove(files["dump"])

    # Simulation
    sources = MODELS + [os.path.abspath(path), os.path.join(ROOT, "tests", "scan", "scan_capture_tb.sv")]
    plusargs = [f"+cycles={cycles}"] + [f"+{key}={os.path.abspath(value)}" for key, value in files.items()]
    print(f"{label}: simulation")
    status = run("scan_capture", "scan_capture_tb", sources, plusargs, work, timeout, ["chain ", "capture "])

    # Captured states by register
    results = [status == 0]
    misses = set()
    try:
        with open(files["dump"]) as dump:
            lines = dump.read().split()
    except OSError:
        lines = []
    if len(lines) != 2 * cycles or any(not re.fullmatch(r"[01xz]{%d}" % CHAINS, line) for line in lines):
        print(f"{label}: the bench wrote no complete capture dump ({files['dump']})  FAIL")
        return results.count(True), results.count(False) + 1, misses
    captured = {"inverted": {}, "plain": {}}
    for sample in range(cycles):
        for copy, text in zip(("inverted", "plain"), lines[2 * sample:2 * sample + 2]):
            for chain in range(CHAINS):
                if (chain, sample) in samples:
                    name, polarity = samples[(chain, sample)]
                    value = text[CHAINS - 1 - chain]
                    captured[copy][name] = str(int(value) ^ polarity) if value in "01" else value

    # The SRAM model starts unknown and reads a word never written as
    # unknown, so an SRAM-fed register is left out only where it is unknown.
    complemented = unchanged = 0
    unknown = []
    sram_unknown = []
    for name, kind in kinds.items():
        one, zero = captured["inverted"][name], captured["plain"][name]
        known = one in "01" and zero in "01"
        if kind == SRAM_FED and not known:
            sram_unknown.append(name)
        elif not known:
            unknown.append(name)
            misses.add(name)
        elif kind == COMPLEMENT:
            if one != zero:
                complemented += 1
            else:
                misses.add(name)
        elif kind in (UNCHANGED, SRAM_FED):
            if one == zero:
                unchanged += 1
            else:
                misses.add(name)
    expected_complemented = WORD_BITS * len(lanes)
    expected_unchanged = sum(1 for kind in kinds.values() if kind in (UNCHANGED, SRAM_FED)) - len(sram_unknown)
    wrong = sorted(name for name in misses if name not in unknown)

    print(f"{label}: complemented  {complemented} of {expected_complemented} lane word bits  "
          f"{'pass' if complemented == expected_complemented else 'FAIL'}")
    print(f"{label}: unchanged     {unchanged} of {expected_unchanged} registers  "
          f"{'pass' if unchanged == expected_unchanged else 'FAIL'}")
    print(f"{label}: unknown       {len(unknown)} registers outside the SRAM-fed ones  "
          f"{'pass' if not unknown else 'FAIL'}")
    results += [complemented == expected_complemented, unchanged == expected_unchanged, not unknown]
    for name in wrong[:20]:
        print(f"    miss  {name}  inverted copy {captured['inverted'][name]}, plain copy {captured['plain'][name]}")
    if len(wrong) > 20:
        print(f"    ... {len(wrong) - 20} more misses")
    for name in compress(sorted(unknown))[:20]:
        print(f"    unknown  {name}")
    print(f"{label}: {len(sram_unknown)} of {len(sram_fed)} SRAM-fed registers unknown, left out")
    with open(os.path.join(work, "sram_unknown.txt"), "w") as listing:
        listing.writelines(name + "\n" for name in sorted(sram_unknown))
    for name in compress(sorted(sram_unknown)):
        print(f"    left out  {name}")

    # Shadow against the push and the clear as shifted in
    named = design["named"]
    value = {base: state[name] ^ (base in design["inverted"]) for base, name in named.items()}

    def logical(copy, base):
        bit = captured[copy][named[base]]
        return str(int(bit) ^ (base in design["inverted"])) if bit in "01" else bit

    clear = (not any(value[name] for name in OVERLAP) and value[CLEAR_REQ] and value[CLEAR_ACK_SYNC]
             and value[CLEAR_TAKEN])
    release_2_4 = design["release_2_4"]
    load = value[PUSH_REQ_SYNC] and not value[PUSH_ACK] and not (release_2_4 and value[FLUSH_SYNC["lnk"]])
    as_expected = 0
    for bit in range(SHADOW_BITS):
        name = named[SHADOW_NAMES[bit]]
        if clear and bit in SHADOW_CLEARED:
            expected, reason = SHADOW_CLEARED[bit], "cleared"
        elif load:
            expected, reason = value[PUSH_DATA[bit]], "loaded"
        else:
            expected, reason = value[SHADOW_NAMES[bit]], "held"
        one, zero = logical("inverted", SHADOW_NAMES[bit]), logical("plain", SHADOW_NAMES[bit])
        if one == zero == str(expected):
            as_expected += 1
        else:
            misses.add(name)
            print(f"    miss  {name} ({SHADOW_FIELDS[bit]})  inverted copy {one}, plain copy {zero}, "
                  f"{reason} {expected} expected")
    print(f"{label}: shadow        {as_expected} of {SHADOW_BITS} bits as the push leaves them "
          f"(clear {'active' if clear else 'inactive'}, {'load' if load else 'no load'})  "
          f"{'pass' if as_expected == SHADOW_BITS else 'FAIL'}")
    results.append(as_expected == SHADOW_BITS)

    # Push handshakes: each stage takes the one before it. The pixel
    # domain's clear needs its sampled reset, which scan_mode holds off, so
    # only the link acknowledge meets an active clear in capture.
    as_expected = 0
    for domain, names in HANDSHAKES.items():
        for source, target in zip(names, names[1:]):
            one, zero = logical("inverted", target), logical("plain", target)
            expected = value[source]
            if release_2_4 and target == names[-1]:
                expected &= 1 - value[FLUSH_SYNC[domain]]
            if one == zero == str(expected):
                as_expected += 1
            else:
                misses.add(named[target])
                print(f"    miss  {named[target]}  inverted copy {one}, plain copy {zero}, "
                      f"{expected} expected from {source}")
    stages = sum(len(names) - 1 for names in HANDSHAKES.values())
    print(f"{label}: handshake     {as_expected} of {stages} synchronizer and acknowledge registers take "
          f"the stage before them (clear {'active' if clear else 'inactive'})  "
          f"{'pass' if as_expected == stages else 'FAIL'}")
    results.append(as_expected == stages)

    # Polarity copies: loaded from the shadow with invert_load, held otherwise,
    # and never cleared
    invert_load = state[design["invert_load"]]
    wanted = "loaded" if invert_load else "held"
    outcomes = {"held": 0, "loaded": 0, "cleared": 0, "inconsistent": 0}
    for lane in lanes:
        name = inverts[lane]
        one, zero = captured["inverted"][name], captured["plain"][name]
        shadow = str(value[SHADOW_NAMES[SHADOW_INVERT_BASE + lane]])
        if (one, zero) == ("1", "0"):
            outcome = "held"
        elif one == zero == shadow and (shadow == "1" or wanted == "loaded"):
            outcome = "loaded"
        elif one == zero == "0":
            outcome = "cleared"
        else:
            outcome = "inconsistent"
        if outcome != wanted:
            misses.add(name)
        outcomes[outcome] += 1
        print(f"    invert lane {lane}  inverted copy {one}, plain copy {zero}, shadow {shadow}  {outcome}")
    right = outcomes[wanted] == len(lanes)
    print(f"{label}: invert        {outcomes['held']} held, {outcomes['loaded']} loaded, "
          f"{outcomes['cleared']} cleared, {outcomes['inconsistent']} inconsistent, "
          f"invert_load shifted in as {invert_load} so {len(lanes)} {wanted} expected  "
          f"{'pass' if right else 'FAIL'}")
    results.append(right)

    if release_2_4:
        results.append(new_registers(label, value, logical, named, clear, misses))

    # ID taken into the ring node's shift register at the address byte
    position = sum(value[name] << bit for bit, name in enumerate(NODE_POSITION))
    address = sum(value[name] << bit for bit, name in enumerate(NODE_BYTE))
    if position == ADDRESS_BYTE and (value[NODE_READ] or value[NODE_WRITE]) and address == ID_ADDRESS:
        bits = {copy: "".join(logical(copy, name) for name in reversed(NODE_SHIFT)) for copy in captured}
        wrong = [bit for bit in range(32)
                 if not bits["inverted"][31 - bit] == bits["plain"][31 - bit] == str(ID_VALUE >> bit & 1)]
        misses |= {named[NODE_SHIFT[bit]] for bit in wrong}
        read = {copy: f"0x{int(digits, 2):08X}" if re.fullmatch("[01]+", digits) else digits
                for copy, digits in bits.items()}
        print(f"{label}: ID            read {read['inverted']} (plain copy {read['plain']}), "
              f"0x{ID_VALUE:08X} expected  {'pass' if not wrong else 'FAIL'}")
        if wrong:
            print(f"    miss  shift bits {' '.join(map(str, sorted(wrong, reverse=True)))}")
        results.append(not wrong)
    return results.count(True), results.count(False), misses


def new_registers(label, value, logical, named, clear, misses):
    """Next states of release 2.4's registers against the state shifted in"""
    wanted = {}

    # Synchronizer stages of the flush, the clear hold and the snapshot loops
    loops = list(FLUSH_LOOPS.values()) + [HOLD_LOOP] + list(SNAPSHOT_LOOPS.values())
    for names in loops:
        for source, target in zip(names, names[1:]):
            wanted[target] = (value[source], source)

    # Flush handshake and launch edge of each push side
    for domain, parts in PUSH_STATE.items():
        state = {part: value[name] for part, name in parts.items()}
        if state["flush"]:
            flush, done = 1 - state["flushed_sync"], state["flush_done"] | state["flushed_sync"]
        else:
            flush, done = int(not state["flush_done"] and not state["flushed_sync"]), state["flush_done"]
        wanted[parts["flush"]] = (flush, "flush and its answer")
        wanted[parts["flush_done"]] = (done, "flush and its answer")
        wanted[parts["req"]] = (state["launch"] | (state["req"] & (1 - state["ack_sync"])),
                                "launch, req and the acknowledge")

        # The start also takes the mark, which the ring's logic gives, so a
        # start is checked only where the rest of its terms allow one.
        blocked = (not state["ready"] or state["req"] or state["ack_sync"] or not state["flush_done"]
                   or state["flushed_sync"])
        if blocked:
            wanted[parts["launch"]] = (0, "a start that its terms block")
            wanted[parts["ready"]] = (1, "a start that its terms block")
        else:
            one, zero = logical("inverted", parts["launch"]), logical("plain", parts["launch"])
            if one == zero and one in "01":
                wanted[parts["ready"]] = (1 - int(one), "the launch captured beside it")

    # The clear hold level and a clear pending behind it
    hold, pending, taken = value[CLEAR_HOLD], value[HOLD_PENDING], value[EPOCH_TAKEN_SYNC]
    if clear:
        hold, pending = (hold, 1) if taken or hold else (1, pending)
    elif hold and taken:
        hold = 0
    elif not hold and not taken and pending:
        hold, pending = 1, 0
    wanted[CLEAR_HOLD] = (hold, f"the clear hold with clear {'active' if clear else 'inactive'}")
    wanted[HOLD_PENDING] = (pending, f"the clear hold with clear {'active' if clear else 'inactive'}")

    # Whether the read side cleared its pointer, reset by a clear's start
    if all(value[name] for name in OVERLAP):
        wanted[CLEAR_SEEN] = (0, "a clear's start")
    else:
        wanted[CLEAR_SEEN] = (1 if clear else value[CLEAR_SEEN], f"clear {'active' if clear else 'inactive'}")

    # The ring's request follows its synchronized acknowledge, and the
    # source's hold register keeps its value where no capture is due.
    for domain, names in SNAPSHOT_LOOPS.items():
        wanted[names[0]] = (1 - value[names[-1]], names[-1])
        if value[names[2]] == value[names[3]]:
            for name in SNAPSHOT_HOLDS[domain]:
                wanted[name] = (value[name], "a hold with no capture")

    as_expected = 0
    for target, (expected, source) in wanted.items():
        one, zero = logical("inverted", target), logical("plain", target)
        if one == zero == str(expected):
            as_expected += 1
        else:
            misses.add(named[target])
            print(f"    miss  {named[target]}  inverted copy {one}, plain copy {zero}, {expected} expected from {source}")
    print(f"{label}: release 2.4   {as_expected} of {len(wanted)} flush, launch, clear hold, clear_seen and snapshot loop "
          f"registers take their next state  {'pass' if as_expected == len(wanted) else 'FAIL'}")
    return as_expected == len(wanted)


def prepare(path, release_2_4=True):
    """Chains, register kinds and the SRAM cones of a netlist. A netlist of
    a release before 2.4 (the self-test's base) lacks 2.4's registers."""
    netlist = Netlist(path, cell_outputs([model for model in MODELS if model.endswith(".v")]))
    chains, spares, off_chain = trace_chains(netlist)
    lane_words, inverts, shadows, invert_load = find_registers(chains)
    named, inverted = named_registers(netlist, chains, NAMED + (NEW_NAMED if release_2_4 else []))
    sram_fed, sram_feeding = sram_registers(netlist)
    return netlist, {"chains": chains, "spares": spares, "off_chain": off_chain,
                     "lane_words": lane_words, "inverts": inverts, "shadows": shadows,
                     "invert_load": invert_load, "named": named, "inverted": inverted,
                     "sram_fed": sram_fed, "sram_feeding": sram_feeding, "release_2_4": release_2_4}


def check(path, lane_sets, seed, work, timeout, listed=frozenset(), release_2_4=True):
    """Every capture on one netlist; returns (passed, failed, misses)"""
    try:
        netlist, design = prepare(path, release_2_4)
    except (TraceError, OSError, ValueError) as error:
        print(f"scan_capture: {error}  FAIL")
        return 0, 1, {"trace"}

    chains = design["chains"]
    flops = sum(len(chain) for chain, _ in chains)
    for chain, (chain_flops, _) in enumerate(chains):
        print(f"chain {chain}  {len(chain_flops):4d} flops  {chain_flops[0][0]} .. {chain_flops[-1][0]}")
        if len(chain_flops) > MAX_CYCLES:
            print(f"chain {chain}: longer than {MAX_CYCLES} flops  FAIL")
            return 0, 1, {"trace"}
    print(f"netlist: {flops} flops on {CHAINS} chains, {len(design['off_chain'])} registers off chain, "
          f"{len(design['spares'])} spare flops left out")
    # Registers that a metal change took off the chains must be those listed
    unlisted = [name for name in design["off_chain"] if name not in listed]
    stale = sorted(set(listed) - set(design["off_chain"]))
    for name in design["off_chain"][:20]:
        print(f"    on no chain  {name}{'' if name in listed else ', not listed'}")
    if unlisted or stale:
        if stale:
            print(f"netlist: listed off the chains but not found there: {', '.join(stale)}")
        print("netlist: registers on no chain  FAIL")
        return 0, 1, {"trace"}

    overlap = design["sram_fed"] & (set(design["lane_words"].values()) | set(design["inverts"].values()))
    if overlap:
        print(f"netlist: lane registers fed from the SRAM: {', '.join(sorted(overlap))}  FAIL")
        return 0, 1, {"trace"}

    # A polarity bit on its way in passes every flop before it on its chain.
    # Where one of them drives an SRAM input, the two copies can write or
    # read the SRAM apart during the shift, and SRAM-fed registers may then
    # differ without a fault, so these flops are counted.
    upstream = set()
    for chain_flops, _ in chains:
        names = [name for name, _ in chain_flops]
        for lane in range(LANES):
            if design["inverts"][lane] in names:
                upstream |= set(names[:names.index(design["inverts"][lane])]) & design["sram_feeding"]
    print(f"netlist: {len(design['sram_fed'])} registers fed from SRAM outputs, "
          f"{len(design['sram_feeding'])} feed SRAM inputs, {len(upstream)} of them ahead of a polarity bit")

    passed = 1
    failed = 0
    misses = set()
    if apart(lane_sets):
        passed += 1
    else:
        failed += 1
        misses.add("lane sets")
    for index, lanes in enumerate(lane_sets):
        more_passed, more_failed, missed = capture(
            design, lanes, seed + index, os.path.join(work, "lanes_" + "".join(map(str, lanes))), timeout, path)
        passed += more_passed
        failed += more_failed
        misses |= missed

    every_lane = list(range(LANES))
    for index, case in enumerate(DIRECTED):
        more_passed, more_failed, missed = capture(
            design, every_lane, seed + len(lane_sets) + index, os.path.join(work, case["label"].replace(" ", "_")),
            timeout, path, directed_state(design, case), case["label"])
        passed += more_passed
        failed += more_failed
        misses |= missed
    return passed, failed, misses


def directed_state(design, case):
    """Preset registers of one directed capture, as the flops hold them"""
    values = {name: 0 for name in OVERLAP}
    values.update({CLEAR_REQ: case["clear"], CLEAR_ACK_SYNC: 1, CLEAR_TAKEN: 1})
    for domain, names in HANDSHAKES.items():
        values.update(zip(names, case["handshakes"][domain]))
    if design["release_2_4"]:
        values.update({FLUSH_SYNC[domain]: case.get("flush", 0) for domain in HANDSHAKES})
        if "hold_sync" in case:
            values.update(zip(HOLD_LOOP[1:3], case["hold_sync"]))

    # The enable and raw10 bits stay apart from their clear values, which
    # shows that the clear was active.
    for bit in range(SHADOW_BITS):
        if bit >= SHADOW_INVERT_BASE:
            pushed = case["push"] >> (bit - SHADOW_INVERT_BASE) & 1
            old = 1 - pushed
        else:
            pushed = old = 1 - SHADOW_CLEARED[bit]
        values[PUSH_DATA[bit]] = pushed
        values[SHADOW_NAMES[bit]] = old

    if case["read_id"]:
        for bit, name in enumerate(NODE_POSITION):
            values[name] = ADDRESS_BYTE >> bit & 1
        for bit, name in enumerate(NODE_BYTE):
            values[name] = ID_ADDRESS >> bit & 1
        values.update({NODE_READ: 1, NODE_WRITE: 0})

    state = {design["named"][name]: value ^ (name in design["inverted"]) for name, value in values.items()}
    state[design["invert_load"]] = case["invert_load"]
    return state


def apart(lane_sets):
    """Whether every lane is inverted in some set and every two lanes are
    apart in one"""
    never = [lane for lane in range(LANES) if not any(lane in lanes for lanes in lane_sets)]
    together = [(first, second) for first in range(LANES) for second in range(first + 1, LANES)
                if all((first in lanes) == (second in lanes) for lanes in lane_sets)]
    print(f"lane sets: {len(never)} lanes never inverted, {len(together)} pairs of lanes never apart  "
          f"{'pass' if not never and not together else 'FAIL'}")
    for lane in never:
        print(f"    never inverted  lane {lane}")
    for first, second in together[:8]:
        print(f"    never apart     lanes {first} and {second}")
    return not never and not together


# ----------------------------------------------------------------------
# Self-test on edited copies of the netlist
# ----------------------------------------------------------------------

def bypass_xor(netlist, design, lanes):
    """Connect one lane word flop's D past the XOR with its polarity bit"""
    for lane in lanes:
        invert = design["inverts"][lane]
        for bit in range(WORD_BITS):
            flop = design["lane_words"][(lane, bit)]
            source = netlist.driver.get(netlist.net(flop, "D"))
            if not source or source[0] == "port" or not XOR.match(netlist.instances[source[0]][0]):
                continue
            gate = source[0]
            inputs = {pin: netlist.net(gate, pin) for pin in ("A", "B")}
            for pin, other in (("A", "B"), ("B", "A")):
                try:
                    if netlist.trace_back(inputs[pin])[1] == invert:
                        return flop, inputs[other]
                except TraceError:
                    continue
    raise TraceError("no lane word flop with an XOR of its polarity bit at D")


def polarity_gate(netlist, design, lane, bit):
    """The XOR at one lane word flop's D, its input from the lane's own
    polarity bit and the inversions on the way"""
    flop = design["lane_words"][(lane, bit)]
    source = netlist.driver.get(netlist.net(flop, "D"))
    if not source or source[0] == "port" or not XOR.match(netlist.instances[source[0]][0]):
        raise TraceError(f"no XOR at D of {flop}")
    gate = source[0]
    for pin in ("A", "B"):
        try:
            _, name, inversions = netlist.trace_back(netlist.net(gate, pin))
        except TraceError:
            continue
        if name == design["inverts"][lane]:
            return flop, gate, pin, inversions
    raise TraceError(f"the XOR {gate} at D of {flop} has no input from its lane's polarity bit")


def clear_acknowledge(netlist, design):
    """The link acknowledge flop and the output of the AND gate that takes
    its synchronized request with a term of the clear, which was the
    acknowledge's D in release 2.2"""
    flop = design["named"][PUSH_ACK]
    request = netlist.net(flop, "D")
    clear = {design["named"][name] for name in (CLEAR_REQ, CLEAR_ACK_SYNC, CLEAR_TAKEN)}
    for gate, pin in netlist.loads.get(request, []):
        if not netlist.instances[gate][0].startswith("sg13g2_and2_") or pin not in ("A", "B"):
            continue
        if clear <= cone_backward(netlist, [netlist.net(gate, "B" if pin == "A" else "A")]):
            return flop, gate, netlist.net(gate, "X")
    raise TraceError(f"no AND gate takes {request} with the clear's term")


def edit(netlist, instance, pin, net, path, added=""):
    """Copy of the netlist with one pin of an instance moved to net and
    added text put in front of the instance"""
    start, end = netlist.instance_text(instance)
    text = netlist.text[start:end]
    pattern = r"\." + pin + r"\s*\(\s*" + re.escape(netlist.spelling(netlist.net(instance, pin)).rstrip()) + r"\s*\)"
    replacement = f".{pin}({netlist.spelling(net)})"
    edited, count = re.subn(pattern, lambda _: replacement, text)
    if count != 1:
        raise TraceError(f"pin {pin} of {instance} not found in its instance text")
    with open(path, "w") as copy:
        copy.write(netlist.text[:start] + "\n" + added + edited + netlist.text[end:])


SELF_TESTS = ["base", "xor", "chain", "link", "cross", "acknowledge", "flush", "hold"]


def self_test(path, base, lane_sets, seed, work, timeout, cases=SELF_TESTS):
    netlist, design = prepare(path)
    os.makedirs(work, exist_ok=True)
    results = []

    if "base" in cases:
        results.append(base_case(base, lane_sets, seed, work, timeout))
    if "xor" in cases:
        results.append(xor_case(netlist, design, lane_sets, seed, work, timeout))
    if "chain" in cases:
        results.append(chain_case(netlist, design, lane_sets, seed, work, timeout))
    if "link" in cases:
        results.append(link_case(netlist, design, lane_sets, seed, work, timeout))
    if "cross" in cases:
        results.append(cross_case(netlist, design, lane_sets, seed, work, timeout))
    if "acknowledge" in cases:
        results.append(acknowledge_case(netlist, design, lane_sets, seed, work, timeout))
    if "flush" in cases:
        results.append(skip_case(netlist, design, PUSH_ACK, PUSH_REQ_SYNC, "acknowledge deaf to the flush",
                                 lane_sets, seed, work, timeout))
    if "hold" in cases:
        results.append(skip_case(netlist, design, HOLD_LOOP[3], HOLD_LOOP[1], "clear hold stage skipped",
                                 lane_sets, seed, work, timeout))

    for name, expected in results:
        print(f"self-test: {name}  {'as expected' if expected else 'NOT as expected'}")
    passed = sum(expected for _, expected in results)
    print(f"scan_capture self-test: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def base_case(base, lane_sets, seed, work, timeout):
    """Release 1.2, whose clear sets lane_invert and the polarity copies to
    zero and drops the link acknowledge, and whose ID carries version 0x03"""
    _, base_design = prepare(base, release_2_4=False)
    groups = {"shadow lane_invert bits": set(base_design["shadows"].values()),
              "polarity copies": set(base_design["inverts"].values()),
              "link acknowledge": {base_design["named"][PUSH_ACK]},
              "ID shift bits": {base_design["named"][name] for name in NODE_SHIFT}}
    print(f"self-test: base netlist {base}")
    _, failures, misses = check(base, lane_sets, seed, os.path.join(work, "base"), timeout, release_2_4=False)
    found = {group: len(misses & names) for group, names in groups.items()}
    others = misses - set().union(*groups.values())
    print(f"self-test: base netlist missed {', '.join(f'{count} {group}' for group, count in found.items())}, "
          f"{len(others)} other registers")
    for name in sorted(others)[:20]:
        print(f"    other miss  {name}")
    return ("release 1.2 base", failures > 0 and all(found.values()) and not others)


def xor_case(netlist, design, lane_sets, seed, work, timeout):
    """The XOR with the polarity bit bypassed at one lane word flop"""
    flop, net = bypass_xor(netlist, design, lane_sets[0])
    copy = os.path.join(work, "xor_bypassed.v")
    edit(netlist, flop, "D", net, copy)
    print(f"self-test: {flop} D moved to {net}")
    _, failures, misses = check(copy, lane_sets, seed, os.path.join(work, "xor_bypassed"), timeout)
    return ("XOR bypassed", failures > 0 and misses == {flop})


def chain_case(netlist, design, lane_sets, seed, work, timeout):
    """A chain cut by feeding one flop's scan input from its own output"""
    flops, _ = design["chains"][CHAINS // 2]
    flop = flops[len(flops) // 2][0]
    copy = os.path.join(work, "chain_cut.v")
    edit(netlist, flop, "SCD", netlist.net(flop, "Q"), copy)
    print(f"self-test: {flop} SCD moved to its own Q")
    _, failures, misses = check(copy, lane_sets, seed, os.path.join(work, "chain_cut"), timeout)
    return ("chain cut", failures > 0 and misses == {"trace"})


def link_case(netlist, design, lane_sets, seed, work, timeout):
    """An inverter in the link into a polarity flop, which the stream must
    follow, so this copy has to pass"""
    flop = design["inverts"][lane_sets[0][0]]
    source = netlist.net(flop, "SCD")
    added = (f" wire link_inverted;\n sg13g2_inv_1 link_inverter (.A({netlist.spelling(source)}),\n"
             f"    .Y(link_inverted));\n")
    copy = os.path.join(work, "inverted_link.v")
    edit(netlist, flop, "SCD", "link_inverted", copy, added)
    print(f"self-test: inverter put into the SCD link of {flop}")
    _, failures, misses = check(copy, lane_sets, seed, os.path.join(work, "inverted_link"), timeout)
    return ("inverted link", failures == 0 and not misses)


def cross_case(netlist, design, lane_sets, seed, work, timeout):
    """Lane 0's word bit 0 XORed with lane 3's polarity copy, with an
    inverter where the own copy came through one, so the copies differ only
    where the two lanes are apart"""
    flop, gate, pin, inversions = polarity_gate(netlist, design, 0, 0)
    other = netlist.net(design["inverts"][3], "Q")
    added = ""
    if inversions:
        added = (f" wire cross_lane_copy;\n sg13g2_inv_1 cross_lane_inverter (.A({netlist.spelling(other)}),\n"
                 f"    .Y(cross_lane_copy));\n")
        other = "cross_lane_copy"
    copy = os.path.join(work, "cross_lane.v")
    edit(netlist, gate, pin, other, copy, added)
    print(f"self-test: {gate} {pin} at D of {flop} moved to lane 3's polarity copy")
    _, failures, misses = check(copy, lane_sets, seed, os.path.join(work, "cross_lane"), timeout)
    return ("cross-lane polarity", failures > 0 and misses == {flop})


def acknowledge_case(netlist, design, lane_sets, seed, work, timeout):
    """Release 2.2's acknowledge, which the clear drops: its D moved from
    the synchronized request to the AND gate with the clear's term. A
    netlist synthesized from release 2.3's RTL has no such gate, and its
    acknowledge takes the first synchronizer stage instead."""
    try:
        flop, gate, net = clear_acknowledge(netlist, design)
        name = "2.2 acknowledge"
        text = f"the output of {gate}"
    except TraceError as error:
        flop = design["named"][PUSH_ACK]
        stage = design["named"]["u_lnk_config.u_req_sync.stage1"]
        net = netlist.net(stage, "Q")
        name = "acknowledge on the first stage"
        text = f"Q of {stage}, the first synchronizer stage ({error})"
    copy = os.path.join(work, "clear_acknowledge.v")
    edit(netlist, flop, "D", net, copy)
    print(f"self-test: {flop} D moved to {net}, {text}")
    _, failures, misses = check(copy, lane_sets, seed, os.path.join(work, "clear_acknowledge"), timeout)
    return (name, failures > 0 and misses == {flop})


def skip_case(netlist, design, target, source, name, lane_sets, seed, work, timeout):
    """One register's D moved to another register's output, which only the
    check of that register can catch"""
    flop, other = design["named"][target], design["named"][source]
    copy = os.path.join(work, name.replace(" ", "_") + ".v")
    edit(netlist, flop, "D", netlist.net(other, "Q"), copy)
    print(f"self-test: {flop} D moved to Q of {other}")
    _, failures, misses = check(copy, lane_sets, seed, os.path.join(work, name.replace(" ", "_")), timeout)
    return (name, failures > 0 and misses == {flop})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design file that names the SRAMs")
    parser.add_argument("--netlist", default="build/netcheck/final/slvsec_tx.v")
    parser.add_argument("--work", default="build/netcheck/scan_capture")
    parser.add_argument("--lanes", action="append",
                        help=f"inverted lanes of one capture, comma-separated (default {'; '.join(DEFAULT_LANE_SETS)})")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--self-test", action="store_true",
                        help="run on edited copies of the netlist and on the base netlist instead")
    parser.add_argument("--base", help="final netlist of the base release, which the self-test must fail")
    parser.add_argument("--case", action="append", choices=SELF_TESTS,
                        help="one self-test case, every one unless given")
    parser.add_argument("--off-chain", help="functional spare flops that a metal change leaves off the chains")
    args = parser.parse_args()
    global MODELS
    with open(os.path.join(ROOT, args.design)) as handle:
        MODELS = design_models(json.load(handle))

    lane_sets = []
    for text in args.lanes or DEFAULT_LANE_SETS:
        lanes = sorted({int(lane) for lane in text.split(",") if lane.strip()})
        if not lanes or lanes[0] < 0 or lanes[-1] >= LANES:
            parser.error(f"lanes {text!r}: give lane numbers from 0 to {LANES - 1}")
        lane_sets.append(lanes)
    cases = args.case or SELF_TESTS
    if args.case and not args.self_test:
        parser.error("--case names a self-test case (--self-test)")
    if args.self_test and "base" in cases and not args.base:
        parser.error("the self-test's base case needs the base release's netlist (--base)")
    for netlist in [args.netlist] + ([args.base] if args.self_test and "base" in cases else []):
        if not os.path.isfile(netlist):
            print(f"scan_capture: missing {netlist}")
            return 1

    started = time.monotonic()
    if args.self_test:
        try:
            status = self_test(args.netlist, args.base, lane_sets, args.seed, args.work, args.timeout, cases)
        except TraceError as error:
            print(f"scan_capture self-test: {error}  FAIL")
            status = 1
        print(f"scan_capture self-test: {time.monotonic() - started:.1f} s")
        return status

    listed = set()
    if args.off_chain:
        with open(args.off_chain, "rb") as handle:
            listed = {name for entry in tomllib.load(handle)["off_chain"] for name in entry["names"]}
    passed, failed, _ = check(args.netlist, lane_sets, args.seed, args.work, args.timeout, listed)
    print(f"scan_capture: {time.monotonic() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
