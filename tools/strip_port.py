"""Copy a flat gate netlist without one of its output ports."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Find the declaration and keep its range for the wire
declaration = re.search(rf"^(\s*)output\s+(\[[^\]]*\]\s*)?\\?{port}\s*;", text, re.M)
header = re.search(r"\bmodule\s+\S+\s*\(([^)]*)\)\s*;", text)
if not declaration or not header:
    sys.exit(f"strip_port: {port} is not an output of {source}")

# Drop the port from the header
names = [name.strip() for name in header[1].split(",")]
kept = [name for name in names if name.lstrip("\\") != port]
if len(kept) != len(names) - 1:
    sys.exit(f"strip_port: {port} is not in the port list of {source}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

# Turn the output into a plain wire
text = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{port}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(target, "w").write(text)
print(f"strip_port: {port} removed from {source}")
