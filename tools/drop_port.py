import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# the port leaves the module's port list and its output declaration becomes a wire
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", text[:header_end], count=1)
header = re.sub(r",\s*$", "", header)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
if count != 1:
    sys.exit("drop_port: no output declaration of %s in %s" % (port, source))
open(target, "w").write(header + body)
