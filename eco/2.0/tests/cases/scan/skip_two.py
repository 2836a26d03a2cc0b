import re
import sys

FLOP = re.compile(r"(sky130_fd_sc_hd__sdf\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Two scan flops leave one chain of a stitched netlist, for the scan balance check's bad case. The flop
# after them reads the chain from ahead of them, and the first of them gets a constant scan input.
text = open(sys.argv[1]).read()
flops = []
for match in FLOP.finditer(text):
    pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
    if "SCD" in pins and "Q" in pins:
        flops.append((match, pins, dict(PIN.findall(match.group(3)))))
reader = {pins["SCD"]: index for index, (_, pins, _) in enumerate(flops)}

for first, (match, pins, raw) in enumerate(flops):
    second = reader.get(pins["Q"])
    third = reader.get(flops[second][1]["Q"]) if second is not None else None
    if third is not None and len({first, second, third}) == 3:
        break
else:
    sys.exit("skip_two: no run of three scan flops")

taken = f"{match.group(2)} and {flops[second][0].group(2)}"
edits = {first: (raw["SCD"], "1'b0"), third: (flops[third][2]["SCD"], raw["SCD"])}
pieces = []
last = 0
for index in sorted(edits, key=lambda index: flops[index][0].start()):
    match = flops[index][0]
    old, new = edits[index]
    statement = match.group(0).replace(f".SCD({old})", f".SCD({new})", 1)
    pieces += [text[last:match.start()], statement]
    last = match.end()
pieces.append(text[last:])
sys.stdout.write("".join(pieces))
print(f"skip_two: {taken} leave their chain", file=sys.stderr)
