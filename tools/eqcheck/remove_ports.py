"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def remove_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        raise SystemExit(f"none of {ports} is a port")
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(
            r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
            lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
            text,
            flags=re.M,
        )
        if count != 1:
            raise SystemExit(f"no single declaration of output {port}")
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
