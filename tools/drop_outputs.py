#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description='Copy a flat gate netlist with some outputs of its top turned into inner wires.')
parser.add_argument('netlist')
parser.add_argument('copy')
parser.add_argument('outputs', nargs='+')
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# PORT LIST
header = re.search(r'^\s*module\s+[\w$]+\s*\((.*?)\);', text, re.S | re.M)
if header is None:
    sys.exit(f'no module header in {args.netlist}')
ports = [port.strip() for port in header.group(1).split(',')]
missing = [output for output in args.outputs if output not in ports]
if missing:
    sys.exit(f'{args.netlist} has no port {" ".join(missing)}')
kept = [port for port in ports if port not in args.outputs]
text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]

# DECLARATIONS
# The net stays declared, because the cells that drove the port still name it.
for output in args.outputs:
    name = re.escape(output)
    declared = re.search(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?' + name + r'\s*;', text, re.M)
    pattern = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + name + r'\s*;\n?'
    replacement = '' if declared else r'\1wire\g<2>' + output + ';\n'
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{args.netlist} declares no output {output}')

with open(args.copy, 'w') as copy:
    copy.write(text)
