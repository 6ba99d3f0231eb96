"""Fails when a port of the netlist is missing from a timing model, or lacks the arcs that its
clock and direction call for.

usage: $PYTHON_EXE scripts/views_check_liberty.py 6_final.v LEVEL_SS.lib [...]
"""
import re
import sys

# arcs of each port, by name: the clock they are related to and their timing types
INPUT = {"setup_rising", "hold_rising"}
OUTPUT = {"rising_edge"}
CLOCK = {"min_clock_tree_path", "max_clock_tree_path"}
ARCS = [
    (r"clk_pix|clk_reg", None, CLOCK),
    (r"pix_in_.*|scan_in\[([0-9]|1[0-4])\]", "clk_pix", INPUT),
    (r"pix_out_.*|scan_out\[([0-9]|1[0-4])\]", "clk_pix", OUTPUT),
    (r"reg_req|reg_write|reg_addr\[\d+\]|reg_wdata\[\d+\]|scan_in\[15\]", "clk_reg", INPUT),
    (r"reg_ack|reg_rdata\[\d+\]|scan_out\[15\]", "clk_reg", OUTPUT),
    # the resets have no hold check, since they are asynchronous at the pins
    (r"rst_pix_n", "clk_pix", {"setup_rising"}),
    (r"rst_reg_n", "clk_reg", {"setup_rising"}),
    # scan_en is held low in the functional mode that the models are written for
    (r"scan_en", None, set()),
]


def netlist_ports(path):
    """{port: whether a cell pin of the netlist connects to it}"""
    text = open(path).read()
    ports = {}
    for width, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        for port in [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]:
            ports[port] = re.search(r"\(\s*" + re.escape(port) + r"\s*\)", text) is not None
    return ports


def read_pins(path):
    """{pin: (is_clock, {(related pin, timing type)})} of the library's one cell"""
    text = open(path).read()
    if len(re.findall(r"^\s*cell\s*\(", text, re.M)) != 1:
        raise ValueError(f"{path} does not hold exactly one cell")
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        arcs = set()
        for timing in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
            arcs.add((related.group(1) if related else None, kind.group(1) if kind else "combinational"))
        pins[name] = (re.search(r"\bclock\s*:\s*true", body) is not None, arcs)
    return pins


def main(netlist, libraries):
    ports = netlist_ports(netlist)
    unconnected = [port for port, connected in ports.items() if not connected]
    if unconnected:
        print(f"{netlist}: no cell connects to {', '.join(unconnected)}, so these have no arcs")
    faults = 0
    for library in libraries:
        pins = read_pins(library)
        problems = [f"pin {pin} is no port of the netlist" for pin in pins if pin not in ports]
        for port in ports:
            rules = [(clock, kinds) for pattern, clock, kinds in ARCS if re.fullmatch(pattern, port)]
            if len(rules) != 1:
                problems.append(f"port {port} matches {len(rules)} rules")
                continue
            clock, kinds = rules[0] if ports[port] else (None, set())
            if port not in pins:
                problems.append(f"port {port} has no pin")
                continue
            is_clock, arcs = pins[port]
            if (kinds == CLOCK) != is_clock:
                problems.append(f"port {port} is {'' if is_clock else 'not '}a clock")
            expected = {(clock, kind) for kind in kinds}
            if arcs != expected:
                missing = ", ".join(f"{kind} to {related}" for related, kind in sorted(expected - arcs, key=str))
                extra = ", ".join(f"{kind} to {related}" for related, kind in sorted(arcs - expected, key=str))
                problems.append(f"port {port}: missing [{missing}], unexpected [{extra}]")
        for problem in problems:
            print(f"FAIL: {library}: {problem}")
        faults += len(problems)
        arcs = sum(len(arcs) for _, arcs in pins.values())
        print(f"{library}: {len(pins)} pins, {arcs} arcs, {len(problems)} faults")
    if faults:
        print(f"views_check_liberty: {faults} faults")
        return 1
    print("views_check_liberty: every port with its clock and arcs in every model")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2:]))
