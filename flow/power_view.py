"""Power view of a macro: a copy of its Liberty without the timing groups.

OpenSTA's activity propagation starts at the netlist's roots and passes no
clock-to-output arc, and it keeps a pin's set activity only where that
propagation arrives. A macro's outputs, which its timing view reaches by
clock-to-output arcs, and the logic that only they drive therefore lose the
activity that a power session sets on them. Without timing groups each output
is a root, and every pin keeps its set activity. Power, leakage and pin
capacitance stay as they are; the view times nothing.

usage: power_view.py LIBERTY OUT
"""

import re
import sys


def fail(text):
    print(f"power_view: FAIL {text}")
    sys.exit(1)


# comments, quoted strings, braces, and a timing group's opening
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\btiming\s*\(\s*\)\s*\{|[{}]', re.DOTALL)


def strip_timing(text):
    """The text without its timing groups, and how many there were."""
    kept = []
    depth = 0
    skip_from = None
    skip_depth = None
    start = 0
    removed = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("/*", '"')):
            continue
        if token == "}":
            depth -= 1
            if depth < 0:
                fail(f"a closing brace without an opening one at character {match.start()}")
            if skip_from is not None and depth == skip_depth:
                # drop the group and the rest of its line if only space follows
                end = match.end()
                rest = re.match(r"[ \t]*\n", text[end:])
                start = end + (rest.end() if rest else 0)
                skip_from = None
                removed += 1
            continue
        if skip_from is None and token != "{":
            # a timing group: keep what came before it, from the start of its line
            line_start = text.rfind("\n", 0, match.start()) + 1
            cut = line_start if not text[line_start:match.start()].strip() else match.start()
            kept.append(text[start:cut])
            skip_from = cut
            skip_depth = depth
        depth += 1
    if depth != 0:
        fail(f"{depth} groups are not closed")
    if skip_from is not None:
        fail("a timing group is not closed")
    kept.append(text[start:])
    return "".join(kept), removed


def main():
    if len(sys.argv) != 3:
        fail("usage: power_view.py LIBERTY OUT")
    source, out = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    view, removed = strip_timing(text)
    if removed == 0:
        fail(f"{source} has no timing group, so its timing view already serves as a power view")
    if re.search(r"\btiming\s*\(", view):
        fail(f"a timing group of {source} is left in the view")
    header = (f"/* Power view of {source.split('/')[-1]} written by flow/power_view.py: "
              f"its {removed} timing groups are removed, so that it times nothing. */\n")
    with open(out, "w") as stream:
        stream.write(header + view)
    print(f"power_view: {out} from {source}, {removed} timing groups removed")


if __name__ == "__main__":
    main()
