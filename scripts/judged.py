#!/usr/bin/env python3
import hashlib
import json
import sys


def main():
    report, layout = sys.argv[1:]
    try:
        inputs = json.load(open(report))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"judged: no sign-off inputs in {report}: {error}")
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if inputs.get(layout) != digest:
        sys.exit(f"judged: sign-off has not judged {layout}: run its sign-off first")
    print(f"judged: {report} judged {layout}")


if __name__ == "__main__":
    main()
