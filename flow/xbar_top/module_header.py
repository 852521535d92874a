#!/usr/bin/env python3
import re
import sys

# The partition's module header without its parameters, for the top's synthesis: the
# top reads the partition as a black box, and yosys-slang hands the partition's inner
# generate variables to a black-boxed instance as parameters, which the Liberty view
# lacks.
source, module, target = sys.argv[1:4]
text = re.sub(r"//[^\n]*", "", open(source).read())
found = re.search(rf"\bmodule\s+{module}\b.*?\)\s*;", text, re.S)
if not found:
    sys.exit(f"module_header.py: no module {module} in {source}")
header = re.sub(r"#\s*\(.*?\)\s*\(", "(", found.group(0), count=1, flags=re.S)
with open(target, "w") as out:
    out.write(header + "\nendmodule\n")
