import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) \\(\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_name(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser(prog="register_not_reset.py")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", action="append",
                        help="a name prefix of the flops to change (default u_reg_port.program_guide_weight[)")
    parser.add_argument("--reset-flop", default="u_sync_rst_reg.data_out$")
    parser.add_argument("--reset-on-low", action="store_true",
                        help="the reset flop's QN is low while the reset is active")
    arguments = parser.parse_args()
    prefixes = tuple(arguments.register or ["u_reg_port.program_guide_weight["])

    with open(arguments.netlist) as handle:
        text = handle.read()

    instances = [(match, match.group(2), dict(PIN.findall(match.group(3))))
                 for match in INSTANCE.finditer(text)]
    reset = [pins for match, name, pins in instances if name.startswith(arguments.reset_flop)]
    targets = [(match, name, pins) for match, name, pins in instances
               if name.startswith(prefixes) and match.group(1).startswith("SDFH")]
    if len(reset) != 1 or "QN" not in reset[0]:
        sys.exit("register_not_reset.py: no single flop %s with a QN pin" % arguments.reset_flop)
    if not targets:
        sys.exit("register_not_reset.py: no scan flop named %s*" % " or ".join(prefixes))
    reset_net = net_name(reset[0]["QN"])
    active = "~" + reset_net if arguments.reset_on_low else reset_net

    # Each flop keeps its value while the reset is active instead of taking its reset value, as
    # if its reset term were lost. QN is inverted, so the value held is ~QN.
    first = text.count(" wire register_not_reset_")
    wires = []
    assigns = []
    patched = text
    for number, (match, name, pins) in reversed(list(enumerate(targets))):
        held = "register_not_reset_%d" % (first + number)
        block = match.group(0)
        changed = block.replace(".D(%s)" % pins["D"], ".D(%s)" % held, 1)
        if changed == block:
            sys.exit("register_not_reset.py: no D pin on %s" % name)
        patched = patched[:match.start()] + changed + patched[match.end():]
        wires.append(" wire %s;\n" % held)
        assigns.append(" assign %s = %s ? ~%s : %s;\n" % (held, active, net_name(pins["QN"]), net_name(pins["D"])))

    for match, name, pins in targets:
        print("%s: held while %s is active" % (name, reset_net.strip()))

    header = patched.index(");\n", patched.index("module ")) + 3
    end = patched.rindex("endmodule")
    patched = (patched[:header] + "".join(reversed(wires)) + patched[header:end] + "".join(reversed(assigns))
               + patched[end:])
    with open(arguments.out, "w") as handle:
        handle.write(patched)


if __name__ == "__main__":
    main()
