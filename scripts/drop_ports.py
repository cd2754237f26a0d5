#!/usr/bin/env python3
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text = re.sub(r"(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"\1wire\2" + port + ";", text)
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = ",\n    ".join(name for name in names if name and name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
