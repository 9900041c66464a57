#!/usr/bin/env python3
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    kept = [name.strip() for name in header[1].split(",") if name.strip() not in ports]
    for port in ports:
        body, count = re.subn(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire \1{port};", body)
        if count != 1:
            sys.exit(f"{source}: {top} has no output {port}")

    with open(target, "w") as out:
        out.write(text[:header.start()] + f"module {top}({', '.join(kept)});" + body + text[end:])


if __name__ == "__main__":
    main()
