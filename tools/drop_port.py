import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()
head_end = text.index(");", text.index("module "))
head = text[:head_end]
head = re.sub(r",\s*\b%s\b(?=\s*(,|$))" % port, "", head)
head = re.sub(r"\(\s*\b%s\b\s*,\s*" % port, "(", head)
body = re.sub(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, text[head_end:], count=1, flags=re.M)
if body == text[head_end:] or head == text[:head_end]:
    sys.exit("%s: no output port %s" % (netlist, port))
open(out, "w").write(head + body)
