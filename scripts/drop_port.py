#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), " ", text[:header_end], count=1)
header = re.sub(r",\s*$", "", header.rstrip())
body = re.sub(r"\boutput(\s*(\[[^\]]*\])?\s*)%s\s*;" % re.escape(port), r"wire\1%s;" % port, text[header_end:], count=1)
if body == text[header_end:]:
    sys.exit("no output declaration of %s in %s" % (port, source))
open(target, "w").write(header + "\n" + body)
