import argparse
import re
import sys


def module_span(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"module {top} not found")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    return start.start(), end.end()


def drop_port(body, top, port):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", body, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{top} has no port {port}")
    names.remove(port)
    body = body[: header.start(1)] + ", ".join(names) + body[header.end(1) :]

    # The driver stays, so only the declaration changes.
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return body


def tie_pin(body, cell, pin, value):
    instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(?:#\s*\(.*?\)\s*)?\S+\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\([^()]*\)")
    pieces = []
    last = 0
    tied = 0
    for match in instance.finditer(body):
        pins, count = connection.subn(f".{pin}({value})", match.group(1))
        tied += count
        pieces.append(body[last : match.start(1)])
        pieces.append(pins)
        last = match.end(1)
    pieces.append(body[last:])
    return "".join(pieces), tied


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for a comparison in functional mode.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[], metavar="PORT",
                        help="output of the top module that becomes a plain wire")
    parser.add_argument("--tie-pin", action="append", default=[], metavar="CELL.PIN=VALUE",
                        help="input pin of every instance of CELL in the top module, tied to VALUE")
    parser.add_argument("source")
    parser.add_argument("dest")
    args = parser.parse_args()

    text = open(args.source).read()
    start, end = module_span(text, args.top)
    body = text[start:end]
    for port in args.drop_port:
        body = drop_port(body, args.top, port)
    for item in args.tie_pin:
        target, value = item.split("=", 1)
        cell, pin = target.split(".", 1)
        body, tied = tie_pin(body, cell, pin, value)
        print(f"{args.dest}: {pin} of {tied} instances of {cell} tied to {value}")

    with open(args.dest, "w") as out:
        out.write(text[:start] + body + text[end:])


if __name__ == "__main__":
    main()
