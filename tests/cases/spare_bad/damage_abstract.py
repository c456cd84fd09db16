import re
import sys

text = open(sys.argv[1]).read()

# a signal pin moved by one site
pin = re.search(r"^  PIN (?!VDD|VSS)\S+\n.*?RECT\s+(\S+)", text, re.M | re.S)
start = pin.start(1)
text = text[:start] + f"{float(pin.group(1)) + 0.054:.3f}" + text[pin.end(1):]

# a supply strap lost
strap = re.search(r"^  PIN VDD\n.*?(^\s+RECT [^\n]*\n)", text, re.M | re.S)
text = text[:strap.start(1)] + text[strap.end(1):]

# an obstruction lost
obstruction = re.search(r"^  OBS\n.*?(^\s+RECT [^\n]*\n)", text, re.M | re.S)
text = text[:obstruction.start(1)] + text[obstruction.end(1):]

open(sys.argv[2], "w").write(text)
