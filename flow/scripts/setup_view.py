#!/usr/bin/env python3
"""Write the setup view of a timing view merged by flow/scripts/merge_view.py.

The merged view holds, for each measured output, the slowest paths' arc and
the fastest paths' arc under the condition !scan_en. In the functional modes
a tool takes the conditional arc alone, so setup at the outputs reads early by
the spread between the two paths. The setup view drops the conditional arcs,
so that every check takes the slowest paths: read it for setup (OpenSTA:
read_liberty -max) and the merged view for hold (read_liberty -min).
"""
import re
import sys


def fail(message):
    print(f"setup_view: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: setup_view.py MERGED_VIEW SETUP_VIEW")
    source, target = sys.argv[1:]
    try:
        text = open(source).read()
    except OSError as error:
        fail(str(error))
    if "merged by flow/scripts/merge_view.py" not in text.split("\n", 1)[0]:
        fail(f"{source} is not a view merged by merge_view.py")

    # Drop every timing group with the fast arcs' condition
    kept = []
    position = 0
    dropped = 0
    for match in re.finditer(r"\n( *)timing\(\)\s*\{", text):
        start = match.start()
        depth = 0
        end = None
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            fail("unbalanced braces")
        if start < position:
            continue
        if 'when : "!scan_en";' in text[start:end]:
            kept.append(text[position:start])
            position = end
            dropped += 1
    kept.append(text[position:])
    result = "".join(kept)
    if dropped == 0:
        fail(f"{source} has no fast arc")

    # Rename the library
    name = re.search(r"\nlibrary \((\w+)\)", result)
    if not name:
        fail(f"{source} names no library")
    result = result.replace(f"library ({name.group(1)})", f"library ({name.group(1)}_setup)", 1)
    header = "/* Setup view: the slowest clock-to-output arcs only, written by flow/scripts/setup_view.py */\n"
    with open(target, "w") as output:
        output.write(header + result)
    print(f"setup_view: dropped {dropped} fast arcs, wrote {target}")


main()
