import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: prepare_netlist.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    unconnected = re.compile(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n", re.M)
    text, count = unconnected.subn("", text)
    print(f"{copy}: {count} instances without connections left out")

    with open(copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
