"""Sections and entries of a DEF file as spans of its text, for the ECO scripts."""
import re

ENTRY_START = re.compile(r"^[ \t]*- (\S+)", re.M)
TOKEN = re.compile(r"\S+")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class DefError(Exception):
    pass


def section(text, name):
    """Span of the entries of section NAME and its declared count, or None."""
    head = re.search(rf"^{name} (\d+) ;[^\n]*\n", text, re.M)
    if not head:
        return None
    tail = re.compile(rf"^END {name}\b", re.M).search(text, head.end())
    if not tail:
        raise DefError(f"section {name} has no END")
    return head.end(), tail.start(), int(head.group(1))


def entries(text, span):
    """Name to span of each entry of a section, from its '-' to its ';'."""
    start, end, count = span
    found = {}
    starts = [(match.start(), match.group(1)) for match in ENTRY_START.finditer(text, start, end)]
    for index, (position, name) in enumerate(starts):
        stop = starts[index + 1][0] if index + 1 < len(starts) else end
        body = text[position:stop].rstrip()
        if not body.endswith(";"):
            raise DefError(f"entry {name} does not end with ';'")
        if name in found:
            raise DefError(f"entry {name} appears twice")
        first = position + len(text[position:stop]) - len(text[position:stop].lstrip())
        found[name] = (first, position + len(body))
    if len(found) != count:
        raise DefError(f"{len(found)} entries where the section declares {count}")
    return found


def statements(entry):
    """The connections of an entry as (instance, pin) pairs, and its '+'
    statements at the top level as (keyword, start, end) spans in the entry.
    A special net's wiring keeps its own + SHAPE, + MASK and + STYLE."""
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(entry)]
    connections = []
    found = []
    depth = 0
    group = []
    in_wiring = False
    for index, (token, start, end) in enumerate(tokens):
        if token == "(":
            depth += 1
            group = []
            continue
        if token == ")":
            depth -= 1
            if not found and len(group) >= 2:
                connections.append(tuple(group[:2]))
            continue
        if depth:
            group.append(token)
            continue
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1][0]
            if in_wiring and keyword in {"SHAPE", "MASK", "STYLE"}:
                continue
            in_wiring = keyword in WIRING
            found.append([keyword, start, None])
    ends = [item[1] for item in found[1:]] + [tokens[-1][1]]
    for item, stop in zip(found, ends):
        item[2] = item[1] + len(entry[item[1]:stop].rstrip())
    return connections, [tuple(item) for item in found]


def wiring_text(entry):
    """The wiring statements of an entry as one text, empty where it has none."""
    _, found = statements(entry)
    spans = [(start, end) for keyword, start, end in found if keyword in WIRING]
    if not spans:
        return ""
    return entry[spans[0][0]:spans[-1][1]]
