import re
import sys

# One register more after the engine's result valid, for the bus latency check's bad case.
text = open(sys.argv[1]).read()
start = text.index("u_result_station.out_valid$")
start = text.rindex("\n", 0, start) + 1
end = text.index(";", start) + 1
block = text[start:end]
match = re.search(r"\.Q\(([^()]*)\)", block)
if not match:
    sys.exit("extra_stage: the result valid register has no Q connection")
net = match.group(1)
block = block[:match.start()] + ".Q(res_out_valid_early)" + block[match.end():]
stage = f"\n sky130_fd_sc_hd__dfxtp_1 extra_stage (.CLK(clk), .D(res_out_valid_early), .Q({net}));"
text = text[:start] + block + stage + text[end:]
text = text.replace(" output res_out_valid;", " output res_out_valid;\n wire res_out_valid_early;", 1)
sys.stdout.write(text)
