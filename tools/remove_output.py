"""Copy of a netlist with one output of its top turned into an inner wire"""

import re
import sys


def remove_output(text, module, port):
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(module), re.S)
    found = header.search(text)
    if not found:
        raise SystemExit(f"no module {module}")
    names = [name.strip() for name in found.group(2).split(",")]
    if port not in names:
        raise SystemExit(f"{module} has no port {port}")
    names.remove(port)
    text = text[:found.start(2)] + ", ".join(names) + text[found.end(2):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    module, port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(remove_output(text, module, port))


if __name__ == "__main__":
    main()
