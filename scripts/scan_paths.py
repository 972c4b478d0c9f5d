#!/usr/bin/env python3
"""Proof behind the false paths through the stops' scan_in pins in func and mbist.

In a block's gate-level netlist, every scan_in pin must reach, through buffers,
inverters and assigns only, nothing but the scan inputs (SI) of scan flops
whose scan enable (SE) is the block's scan_en pin through buffers and an even
number of inverters. The top holds scan_en at 0 in func and mbist, so every
such flop then takes its D input, and no path from a scan_in pin is
sensitized. Any other load, or a scan flop enabled from elsewhere, fails.

Usage: scan_paths.py MODULE NETLIST...
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402  (the netlist reader of the scan shift check)

# Output pins of the kit's cells: a net lists its driver among its pins
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def enable_nets(module):
    """Nets that carry scan_en itself, through buffers and inverter pairs."""
    found = {}
    pending = [("scan_en", False)]
    while pending:
        net, inverted = pending.pop()
        if net in found:
            if found[net] != inverted:
                raise ValueError(f"net {net} carries scan_en in both polarities")
            continue
        found[net] = inverted
        for target in module.aliases.get(net, []):
            pending.append((target, inverted))
        for instance, pin, _ in module.loads.get(net, []):
            master = module.instances[instance][0]
            inverter = bool(scan_shift.INVERTER.match(master))
            if pin == "A" and (scan_shift.BUFFER.match(master) or inverter):
                output = scan_shift.pin_net(module, instance, "Y")
                if output:
                    pending.append((output, inverted ^ inverter))
    return {net for net, inverted in found.items() if not inverted}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    top = sys.argv[1]
    modules = {}
    for path in sys.argv[2:]:
        with open(path) as handle:
            modules.update(scan_shift.parse(handle.read()))
    if top not in modules:
        sys.exit(f"scan_paths: FAIL no module {top} in {' '.join(sys.argv[2:])}")
    module = modules[top]
    if module.ports.get("scan_in") != "input" or module.ports.get("scan_en") != "input":
        sys.exit(f"scan_paths: FAIL {top} has no scan_in or scan_en input")

    enabled = enable_nets(module)
    faults = []
    reached = 0
    for start in module.bits("scan_in"):
        seen = set()
        pending = [start]
        sinks = 0
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if module.ports.get(net.split("[")[0]) == "output":
                faults.append(f"{start} reaches the output {net}")
            pending.extend(module.aliases.get(net, []))
            for instance, pin, _ in module.loads.get(net, []):
                master = module.instances[instance][0]
                if pin in OUTPUTS:
                    continue
                if pin == "A" and (scan_shift.BUFFER.match(master) or scan_shift.INVERTER.match(master)):
                    output = scan_shift.pin_net(module, instance, "Y")
                    if output:
                        pending.append(output)
                elif pin == "SI" and scan_shift.SCAN_FLOP.match(master):
                    enable = scan_shift.pin_net(module, instance, "SE")
                    if enable not in enabled:
                        faults.append(f"{start} reaches {instance}/SI, whose SE ({enable}) is not scan_en")
                    sinks += 1
                else:
                    faults.append(f"{start} reaches {instance}/{pin} ({master})")
        if sinks == 0:
            faults.append(f"{start} reaches no scan input")
        reached += sinks

    for fault in faults[:20]:
        print(f"scan_paths: {fault}")
    if faults:
        sys.exit(f"scan_paths: FAIL {len(faults)} faults in {top}")
    print(f"scan_paths: PASS {top}: {len(module.bits('scan_in'))} scan_in pins reach {reached} scan inputs, "
          f"all enabled by scan_en alone, and nothing else")


if __name__ == "__main__":
    main()
