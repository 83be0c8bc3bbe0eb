#!/usr/bin/env python3
"""Drop the parameter lists that Yosys writes on the partitions' black-box instances.

slang passes every elaborated localparam of a black box on to its instance, and OpenSTA can't read
a parameterized instance of a Liberty cell. The partitions have no parameters of their own.
"""
import re
import sys

path, blocks = sys.argv[1], sys.argv[2:]
text = open(path).read()
pattern = re.compile(r"\b(%s) #\(\s*(?:\.\w+\([^()]*\),?\s*)*\)" % "|".join(map(re.escape, blocks)))
text, count = pattern.subn(r"\1", text)
open(path, "w").write(text)
print(f"{path}: parameters dropped from {count} black-box instances")
