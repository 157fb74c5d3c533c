#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reserve_patch as rp  # noqa: E402

LINKS = ["xp", "xm", "yp", "ym", "zp", "zm", "wp", "wm"]
LIB = "_ASAP7_75t_R"
FAST = "_ASAP7_75t_L"
LENGTH_BITS = range(32, 37)              # length field of a head, low bit first


def fail(message):
    print(f"credit patch FAIL: {message}")
    sys.exit(1)


class Patch:
    def __init__(self, netlist, places, prefix):
        self.netlist = netlist
        self.places = places
        self.prefix = prefix
        self.nets = []                       # new nets
        self.cells = []                      # (name, master, {pin: net})
        self.released = []                   # (inst, pin) driver pins taken off their nets
        self.connects = []                   # (inst, pin, net) on base cells
        self.removed = []
        self.flops = []
        self.near = {}                       # cell -> base instance that it is placed beside

    def net(self):
        name = f"{self.prefix}_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def cell(self, master, library=LIB, near=None, **pins):
        name = f"{self.prefix}_cell_{len(self.cells) + 1}"
        output = self.net()
        pins = dict(pins)
        pins["Y"] = output
        self.cells.append((name, f"{master}{library}", pins))
        if near is not None:
            self.near[name] = near
        return output

    # The driver of a base net moves to a new net, and the net that its loads share is then driven
    # by the patch. Returns the new net that carries the old function.
    def redrive(self, net):
        inst, pin = self.netlist.driver[net]
        if inst == "port":
            fail(f"net {net} is driven by a port")
        moved = self.net()
        self.released.append((inst, pin))
        self.connects.append((inst, pin, moved))
        return inst, pin, moved


def flop_output(netlist, name):
    if name not in netlist.insts:
        fail(f"no register {name}")
    pins = netlist.insts[name][1]
    if "QN" not in pins:
        fail(f"{name} has no QN output")
    return pins["QN"]


def logic_source(netlist, net):
    # Walks back from a flop input through buffers and inverters, and returns the net where the
    # logic ends and whether it holds the complement.
    inverted = False
    while True:
        inst, pin = netlist.driver[net]
        master = netlist.insts[inst][0]
        if re.match(r"(BUF|HB)", master):
            net = netlist.insts[inst][1]["A"]
        elif master.startswith("INV"):
            net = netlist.insts[inst][1]["A"]
            inverted = not inverted
        else:
            return net, inverted


def scan_path(netlist, inst, pin):
    # A load that reaches a scan input through buffers and inverters alone belongs to the chain.
    if pin == "SI":
        return True
    master, pins = netlist.insts[inst] if inst != "port" else ("", {})
    if not re.match(r"(BUF|HB|INV)", master):
        return False
    loads = netlist.loads.get(pins["Y"], [])
    verdicts = {scan_path(netlist, load, load_pin) for load, load_pin in loads}
    if verdicts == {True}:
        return True
    if verdicts == {False}:
        return False
    fail(f"{inst} feeds a scan input and logic alike")


def functional_loads(netlist, net):
    # The loads of a flop's output that are not on its scan chain.
    return [(inst, pin) for inst, pin in netlist.loads[net] if not scan_path(netlist, inst, pin)]


def gated(netlist, net):
    # Follows a clock net back to its port, and reports whether a clock gate lies on the way.
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        master, pins = netlist.insts[driver[0]]
        if "ICG" in master:
            return True
        inputs = [net for pin, net in pins.items() if pin not in rp.CELLS[master]["outputs"]]
        if len(inputs) != 1:
            fail(f"clock net {net} is driven by {master}, which is not a buffer or a gate")
        net = inputs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--patched-places", required=True)
    parser.add_argument("--prefix", default="credit_eco")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    start = time.time()

    rp.CELLS = rp.read_liberty(args.liberty)
    base = rp.Netlist(args.base, rp.CELLS)
    places = {}
    with open(args.places) as stream:
        for line in stream:
            fields = line.split()
            places[fields[0].replace("\\", "")] = (float(fields[2]), float(fields[3]))
    patch = Patch(base, places, args.prefix)
    anchors = {}

    # RECEIVE LINKS
    for link in LINKS:
        unit = f"u_rx_{link}"
        first = len(patch.cells)

        def register(name):
            return flop_output(base, f"{unit}.{name}")

        taken = base.insts[f"{unit}.event_flit$_DFF_P_"][1]["D"]
        in_packet_n = register("in_packet$_DFFE_PP_")
        packet_vc_n = register("packet_vc$_DFFE_PP_")
        head_n = register("in_side[1]$_DFF_P_")
        side_vc_n = register("in_side[2]$_DFF_P_")
        side_vc = patch.cell("INVx1", A=side_vc_n)
        packet_vc = patch.cell("INVx1", A=packet_vc_n)

        # MOVED FLITS
        # moved_next[v]: a body flit of a packet on v whose sideband names the other VC.
        in_packet = patch.cell("INVx1", A=in_packet_n)
        moved_next = [
            patch.cell("AND4x1", A=taken, B=in_packet, C=packet_vc_n, D=side_vc),
            patch.cell("AND4x1", A=taken, B=in_packet, C=packet_vc, D=side_vc_n),
        ]
        moved_n = []
        for vc in range(2):
            name = f"{unit}.moved[{vc}]$_DFF_P_"
            output = patch.net()
            patch.flops.append({"name": name, "D": moved_next[vc], "QN": output,
                                "near": f"{unit}.dropped[{vc}]$_DFF_P_"})
            moved_n.append(output)

        # DEBT
        # A count of VC v, owed[7v .. 7v+6], is in debt when its top two bits are set, and in_debt_n
        # is then low.
        top = [[register(f"owed[{7 * vc + bit}]$_DFF_P_") for bit in (6, 5)] for vc in range(2)]
        in_debt_n = [patch.cell("OR2x2", A=top[vc][0], B=top[vc][1]) for vc in range(2)]

        # REFUSED HEADS
        # The head bit reads low for a head while either VC is in debt or was paid a moved flit in
        # the cycle before, which makes it a headless flit. The head bit feeds the buffer's
        # occupancy count, which is near the limit, so these gates take the low threshold.
        debt_now_n = [patch.cell("OA21x2", FAST, A1=top[vc][0], A2=top[vc][1], B=moved_n[vc]) for vc in range(2)]
        # The last gates stand beside the head flop, whose loads they take over, so that the
        # masked head bit has short wires.
        head_flop = f"{unit}.in_side[1]$_DFF_P_"
        debt_any = patch.cell("NAND2xp5", FAST, near=head_flop, A=debt_now_n[0], B=debt_now_n[1])
        head_eff_n = patch.cell("AO21x2", FAST, near=head_flop, A1=in_packet_n, A2=debt_any, B=head_n)
        for inst, pin in functional_loads(base, head_n):
            patch.connects.append((inst, pin, head_eff_n))
        headless = patch.cell("AND3x1", near=head_flop, A=taken, B=in_packet_n, C=head_eff_n)

        # DROPPED CREDITS
        # Every headless flit is credited on its sideband's VC, and a moved flit on the VC that it
        # names.
        for vc, side in ((0, side_vc_n), (1, side_vc)):
            flop = f"{unit}.dropped[{vc}]$_DFF_P_"
            data = patch.cell("AO21x1", A1=headless, A2=side, B=moved_next[1 - vc])
            patch.connects.append((flop, "D", data))

        # CREDIT PULSES
        # The count takes a credit when one leaves or a moved flit is paid for, and the pulse
        # leaves only outside debt and not in the cycle of a moved flit. The gate that makes the
        # credit, found back from the credit flop through buffers and inverters, now drives the
        # count's term, and the flop takes the pulse.
        for vc in range(2):
            flop = f"{unit}.rx_credit[{vc}]$_DFF_P_"
            credit_net, inverted = logic_source(base, base.insts[flop][1]["D"])
            _, _, credit_raw = patch.redrive(credit_net)
            if inverted:
                credit_raw = patch.cell("INVx1", A=credit_raw)
            paid = patch.cell("NAND2xp33", A=credit_raw, B=in_debt_n[vc])
            if inverted:
                patch.cell("AND2x2", A=paid, B=moved_n[vc])
            else:
                patch.cell("NAND2xp33", A=paid, B=moved_n[vc])
            patch.nets.remove(patch.cells[-1][2]["Y"])
            patch.cells[-1][2]["Y"] = credit_net
            pulse = patch.cell("AND3x1", A=credit_raw, B=in_debt_n[vc], C=moved_n[vc])
            patch.connects.append((flop, "D", pulse))
        anchors.update({name: f"{unit}.dropped[0]$_DFF_P_" for name, _, _ in patch.cells[first:]})

    # INJECTION PORT
    # A head of length 0 or above 17 counts one error, also when typed as a single flit.
    first = len(patch.cells)
    host_taken = base.insts["u_host.event_flit$_SDFF_PP0_"][1]["D"]
    host_packet_n = flop_output(base, "u_host.in_packet$_DFFE_PP_")
    type_head = patch.cell("INVx1", A=flop_output(base, "u_host.in_type[1]$_DFF_P_"))
    length_n = [flop_output(base, f"u_host.in_flit[{bit}]$_DFF_P_") for bit in LENGTH_BITS]
    zero = patch.cell("AND5x1", A=length_n[0], B=length_n[1], C=length_n[2], D=length_n[3], E=length_n[4])
    above = patch.cell("NOR2xp33", A=length_n[4], B=patch.cell("AND3x1", A=length_n[3], B=length_n[2], C=length_n[1]))
    bad = patch.cell("OR2x2", A=zero, B=above)
    error = patch.cell("AND4x1", A=host_taken, B=host_packet_n, C=type_head, D=bad)
    flop = "u_host.event_error$_SDFF_PP0_"
    data = patch.cell("OR2x2", A=base.insts[flop][1]["D"], B=error)
    patch.connects.append((flop, "D", data))
    anchors.update({name: flop for name, _, _ in patch.cells[first:]})

    # DEAD LOGIC
    # The old inputs of the dropped flops and the host error flop lose their loads.
    rewired_pins = {(inst, pin) for inst, pin, _ in patch.connects}
    load_count = collections.Counter()
    for net, loads in base.loads.items():
        load_count[net] = sum(1 for inst, pin in loads if (inst, pin) not in rewired_pins)
    for name, master, pins in patch.cells:
        for pin, net in pins.items():
            if pin != "Y":
                load_count[net] += 1
    for flop in patch.flops:
        load_count[flop["D"]] += 1
    removed = {}                             # in the order found, loads before their drivers
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in base.insts.items():
            if name in removed or not rp.CELLS[master]["combinational"]:
                continue
            outputs = [pins[pin] for pin in rp.CELLS[master]["outputs"] if pin in pins]
            if outputs and all(load_count[net] == 0 for net in outputs) \
                    and not any((name, pin) in patch.released for pin in rp.CELLS[master]["outputs"]):
                removed[name] = True
                changed = True
                for pin, net in pins.items():
                    if pin not in rp.CELLS[master]["outputs"]:
                        load_count[net] -= 1
    patch.removed = list(removed)

    # SCAN
    # Each new flop joins a chain of its unit beside the dropped flop of its VC, on that step's
    # clock leaf.
    scan_next = {}
    for inst, (master, pins) in base.insts.items():
        if not master.startswith("SDFH"):
            continue
        net = pins.get("SI")
        while net in base.driver and base.driver[net][0] != "port":
            driver = base.driver[net][0]
            driver_master = base.insts[driver][0]
            if driver_master.startswith("SDFH"):
                scan_next[driver] = inst
                break
            if not rp.CELLS[driver_master]["combinational"] or len(rp.CELLS[driver_master]["inputs"]) != 1:
                break
            net = base.insts[driver][1][rp.CELLS[driver_master]["inputs"][0]]
    # The predecessor is the flop of the same unit nearest the dropped flop whose successor shares
    # its clock leaf, which no clock gate feeds, and is not yet taken.
    successors = set()
    for flop in patch.flops:
        near = flop["near"]
        unit = near.split(".")[0] + "."
        target = places[near]
        choices = []
        for member, successor in scan_next.items():
            if not member.startswith(unit) or successor in successors or member not in places:
                continue
            clock = base.insts[member][1].get("CLK")
            if clock is None or base.insts[successor][1].get("CLK") != clock or gated(base, clock):
                continue
            distance = abs(places[member][0] - target[0]) + abs(places[member][1] - target[1])
            choices.append((distance, member, successor))
        if not choices:
            fail(f"no scan step in {unit} for {flop['name']}")
        _, member, successor = min(choices)
        successors.add(successor)
        flop["clock"] = base.insts[member][1]["CLK"]
        flop["successor"] = successor
        flop["master"] = f"SDFHx1{LIB}"
        flop["position"] = places[member]

    # PATCHED NETLIST
    insts = {name: (master, dict(pins)) for name, (master, pins) in base.insts.items() if name not in removed}
    for inst, pin, net in patch.connects:
        insts[inst][1][pin] = net
    for name, master, pins in patch.cells:
        insts[name] = (master, dict(pins))
    for flop in patch.flops:
        successor = insts[flop["successor"]][1]
        chain = successor["SI"]
        successor["SI"] = flop["QN"]
        insts[flop["name"]] = (flop["master"], {"CLK": flop["clock"], "D": flop["D"], "QN": flop["QN"],
                                                "SE": successor["SE"], "SI": chain})
    patched = rp.Netlist.__new__(rp.Netlist)
    patched.path = "patched base"
    patched.inputs = base.inputs
    patched.outputs = base.outputs
    patched.insts = insts
    patched.alias = base.alias
    patched.ports = base.ports
    patched.top = base.top
    patched.index()
    for net in patch.nets:
        if net not in patched.driver or not patched.loads.get(net):
            fail(f"new net {net} has no driver or no load")
    rp.write_verilog(patched, args.patched)

    # PLACES
    def position(name, pins):
        if name in patch.near:
            return places[patch.near[name]]
        points = [places[base.driver[net][0]] for pin, net in pins.items()
                  if pin != "Y" and net in base.driver and base.driver[net][0] in places]
        if not points:
            return places[anchors[name]]
        return (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])

    # The patched netlist's places, for a second pass of the cut-point search.
    with open(args.patched_places, "w") as stream:
        for name, (master, pins) in patched.insts.items():
            if name in places:
                x, y = places[name]
            elif any(flop["name"] == name for flop in patch.flops):
                x, y = next(flop["position"] for flop in patch.flops if flop["name"] == name)
            else:
                x, y = position(name, pins)
            stream.write(f"{name} {master} {x:.3f} {y:.3f} PLACED\n")

    # REPORT
    added = len(patch.cells) + len(patch.flops)
    usage = collections.Counter(master for _, master, _ in patch.cells)
    lines = [f"base netlist {args.base}: {len(base.insts)} instances",
             f"driver pins moved to new nets {len(patch.released)}",
             f"base pins rewired {len(patch.connects)}"]
    lines += [f"  rewired {inst}/{pin} to {net}" for inst, pin, net in patch.connects]
    lines.append(f"cells added {added} ({len(patch.cells)} gates, {len(patch.flops)} flops)")
    lines += [f"  added {count} {master}" for master, count in sorted(usage.items())]
    lines.append(f"cells removed {len(patch.removed)}")
    lines += [f"  removed {inst} {base.insts[inst][0]}" for inst in patch.removed]
    lines += [f"flop {flop['name']} clock {flop['clock']} chain -> new -> {flop['successor']}" for flop in patch.flops]
    lines.append(f"cells added {added}, limit {args.limit} for cells added or moved")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if added > args.limit:
        fail(f"{added} cells added, over the limit of {args.limit}")

    # PATCH FILE
    def word(text):
        return "{" + text + "}"

    # The database keeps the brackets of synthesized names escaped, and a new flop's name is
    # escaped the same way, so that its pins are written and read back like the base's.
    def flop_word(text):
        return word(text.replace("[", "\\[").replace("]", "\\]"))

    with open(args.patch, "w") as stream:
        for net in patch.nets:
            stream.write(f"patch_net {word(net)}\n")
        for name, master, pins in patch.cells:
            x, y = position(name, pins)
            stream.write(f"patch_cell {word(name)} {master} {x:.3f} {y:.3f}\n")
        for flop in patch.flops:
            x, y = flop["position"]
            stream.write(f"patch_cell {flop_word(flop['name'])} {flop['master']} {x:.3f} {y:.3f}\n")
        for inst, pin in patch.released:
            stream.write(f"patch_release {word(inst)} {pin}\n")
        for inst, pin, net in patch.connects:
            stream.write(f"patch_connect {word(inst)} {pin} {word(net)}\n")
        for name, master, pins in patch.cells:
            for pin, net in sorted(pins.items()):
                stream.write(f"patch_connect {word(name)} {pin} {word(net)}\n")
        for flop in patch.flops:
            for pin in ("D", "QN", "CLK"):
                stream.write(f"patch_connect {flop_word(flop['name'])} {pin} {word(flop[pin.replace('CLK', 'clock')])}\n")
            stream.write(f"patch_splice {flop_word(flop['name'])} {word(flop['successor'])}\n")
        for inst in patch.removed:
            stream.write(f"patch_remove {word(inst)}\n")
    print(f"wrote {args.patch} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
