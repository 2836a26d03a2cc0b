#!/usr/bin/env python3
import re
import sys


def main():
    path, *ports = sys.argv[1:]
    text = open(path).read()

    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]

    for port in ports:
        text = re.sub(
            rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
            rf"\1wire\2 {port};",
            text,
            count=1,
            flags=re.M,
        )
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
