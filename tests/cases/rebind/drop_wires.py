"""Bad input for flow/timc/rebind.tcl: a copy of a DEF whose first routed signal net loses its
wires. Usage: python3 drop_wires.py IN.def OUT.def"""
import sys

source, target = sys.argv[1], sys.argv[2]
out = []
in_nets = False
net = None
dropping = False
dropped = None
with open(source) as handle:
    for line in handle:
        text = line.strip()
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and dropped is None:
            if text.startswith("- "):
                net = text.split()[1]
            if text.startswith("+ ROUTED") or (dropping and text.startswith("NEW")):
                dropping = True
                if text.endswith(";"):
                    out.append("  ;\n")
                    dropped = net
                continue
        out.append(line)
if dropped is None:
    sys.exit("no routed signal net in " + source)
with open(target, "w") as handle:
    handle.writelines(out)
print("wires of net", dropped, "dropped")
