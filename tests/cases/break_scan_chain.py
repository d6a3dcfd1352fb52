import re
import sys

# The scan input of the thousandth scan flop is tied high, which cuts one chain in its
# middle: the flops before the cut no longer reach the scan output.
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
flops = list(re.finditer(r"\n SDFH\w+ (\\\S+|\w+)\s*\(.*?\);", text, re.S))
if len(flops) < 1000:
    sys.exit(f"{source} holds {len(flops)} scan flops, fewer than 1000")
flop = flops[999]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b1)", flop.group())
if count != 1:
    sys.exit(f"{flop.group(1).strip()} has {count} SI pins")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + cut + text[flop.end():])
print(f"cut the chain at {flop.group(1).strip()}")
