#!/usr/bin/env python3
"""Holds a scan DEF to the chains that the shift test traced in the same layout's netlist.

usage: check_scan_def.py SCAN.def SCAN_DIR [READER_DUMP]

READER_DUMP holds the chains that OpenROAD's DEF reader took from the routed
DEF with the scan DEF's SCANCHAINS section put in (read_scan_def.tcl). They
must be the scan DEF's chains.
"""
import os
import re
import sys

TABLE_ROW = re.compile(r"#\s+(\d+)\s+(\S+)\s+(rising|falling)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([01])\s+(\d+)"
                       r"\s+(\d+)\s*$")
TABLE_HEAD = re.compile(r"#\s+chain\s+clock\s+edge\s+flops\s+inversions\s+at flops\s+in links\s+parity\s+inverters"
                        r"\s+link cells\s*$")
LINK = re.compile(r"#\s+link\s+(\S+)\s+(\S+)(\s+inverts)?\s*$")
HEADER = re.compile(r"(VERSION \S+|DIVIDERCHAR \"\S\"|BUSBITCHARS \"\S\S\"|DESIGN \S+|UNITS DISTANCE MICRONS \d+) ;$")
FLOP = re.compile(r"(\S+) \( IN (\S+) \) \( OUT (\S+) \)$")


class CheckError(Exception):
    pass


def unescape(name):
    """A DEF name as the netlist reader gives it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_scan_def(path):
    """Chains and their table rows. A line of any other form stops the check."""
    rows = {}
    chains = []
    count = None
    head = False
    keywords = set()
    state = "header"
    chain = None
    with open(path) as scan_def:
        for number, line in enumerate(scan_def, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text:
                continue
            if state == "header":
                if text.startswith("#"):
                    if TABLE_HEAD.fullmatch(text):
                        head = True
                        continue
                    row = TABLE_ROW.fullmatch(text)
                    if row:
                        if not head:
                            raise CheckError(f"{where}: table row before the table's head")
                        values = row.groups()
                        index = int(values[0])
                        if index in rows:
                            raise CheckError(f"{where}: second row for chain {index}")
                        rows[index] = {"clock": values[1], "edge": values[2], "length": int(values[3]),
                                       "inversions": int(values[4]), "at_flops": int(values[5]),
                                       "in_links": int(values[6]), "parity": int(values[7]),
                                       "inverters": int(values[8]), "link_cells": int(values[9])}
                    elif head and rows:
                        raise CheckError(f"{where}: cannot read table row '{text}'")
                    continue
                if HEADER.fullmatch(text):
                    keyword = text.split()[0]
                    if keyword in keywords:
                        raise CheckError(f"{where}: second {keyword} statement")
                    keywords.add(keyword)
                    continue
                match = re.fullmatch(r"SCANCHAINS (\d+) ;", text)
                if not match:
                    raise CheckError(f"{where}: cannot read '{text}'")
                missing = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"} - keywords
                if missing:
                    raise CheckError(f"{where}: no {', '.join(sorted(missing))} before the scan chains")
                count = int(match.group(1))
                state = "chains"
                continue
            if state == "chains":
                if text == "END SCANCHAINS":
                    state = "end"
                    continue
                match = re.fullmatch(r"- chain_(\d+)", text)
                if not match or chain is not None:
                    raise CheckError(f"{where}: cannot read '{text}', wanted a chain")
                chain = {"index": int(match.group(1)), "start": None, "stop": None, "flops": [], "links": [[]]}
                state = "partition"
                continue
            if state == "partition":
                match = re.fullmatch(r"\+ PARTITION (\S+)", text)
                if not match:
                    raise CheckError(f"{where}: cannot read '{text}', wanted the PARTITION of chain {chain['index']}")
                chain["partition"] = match.group(1)
                state = "start"
                continue
            if state == "start":
                match = re.fullmatch(r"\+ START PIN (\S+)", text)
                if not match:
                    raise CheckError(f"{where}: cannot read '{text}', wanted the START of chain {chain['index']}")
                chain["start"] = match.group(1)
                state = "links"
                continue
            if state in ("links", "ordered"):
                link = LINK.fullmatch(text)
                if link:
                    chain["links"][-1].append((link.group(1), bool(link.group(3))))
                    continue
                if state == "links" and text == "+ ORDERED":
                    state = "ordered"
                    continue
                flop = FLOP.fullmatch(text) if state == "ordered" else None
                if flop:
                    chain["flops"].append((unescape(flop.group(1)), flop.group(2), flop.group(3)))
                    chain["links"].append([])
                    continue
                match = re.fullmatch(r"\+ STOP PIN (\S+) ;", text) if state == "ordered" else None
                if not match:
                    raise CheckError(f"{where}: cannot read '{text}' in chain {chain['index']}")
                chain["stop"] = match.group(1)
                chains.append(chain)
                chain = None
                state = "chains"
                continue
            if state == "end":
                if text != "END DESIGN":
                    raise CheckError(f"{where}: cannot read '{text}' after the scan chains")
                state = "done"
                continue
            raise CheckError(f"{where}: '{text}' after END DESIGN")
    if state != "done":
        raise CheckError(f"{path}: ends before END DESIGN")
    if count != len(chains):
        raise CheckError(f"{path}: SCANCHAINS {count} heads {len(chains)} chains")
    indices = [c["index"] for c in chains]
    if indices != list(range(len(chains))):
        raise CheckError(f"{path}: chains numbered {indices}")
    if sorted(rows) != indices:
        raise CheckError(f"{path}: the table has rows for chains {sorted(rows)}, the section {len(chains)} chains")
    for chain in chains:
        chain.update(rows[chain["index"]])
    return chains


def read_traced(scan_dir):
    """The shift test's chains, from the bench's chains.txt and from order.txt."""
    lengths = {}
    with open(os.path.join(scan_dir, "chains.txt")) as f:
        for line in f:
            words = line.split()
            if len(words) != 4 or not all(w.isdigit() for w in words):
                raise CheckError(f"chains.txt: cannot read {line.strip()!r}")
            lengths[int(words[0])] = (int(words[1]), int(words[2]))
    chains = []
    with open(os.path.join(scan_dir, "order.txt")) as f:
        for line in f:
            words = line.split()
            if len(words) == 6 and words[0] == "chain" and words[1].isdigit() and words[5].isdigit():
                chains.append({"index": int(words[1]), "clock": words[2], "start": words[3], "stop": words[4],
                               "inversions": int(words[5]), "flops": []})
            elif len(words) == 4 and words[0] == "flop" and chains:
                chains[-1]["flops"].append(tuple(words[1:]))
            else:
                raise CheckError(f"order.txt: cannot read {line.strip()!r}")
    indices = [c["index"] for c in chains]
    if not chains or indices != list(range(len(chains))) or sorted(lengths) != indices:
        raise CheckError(f"order.txt has chains {indices}, chains.txt {sorted(lengths)}")
    for chain in chains:
        length, parity = lengths[chain["index"]]
        if length != len(chain["flops"]) or parity != chain["inversions"] % 2:
            raise CheckError(f"chain {chain['index']}: order.txt and chains.txt disagree on its length or parity")
        chain["parity"] = parity
    return chains


def read_dump(path):
    """Each ordered list as the DEF reader took it, with its chain, partition and flops."""
    chains = []
    with open(path) as f:
        for line in f:
            words = line.split()
            if len(words) == 4 and words[0] == "chain" and words[3].isdigit():
                chains.append({"name": words[1], "partition": words[2], "count": int(words[3]), "flops": []})
            elif len(words) == 2 and words[0] == "flop" and chains:
                chains[-1]["flops"].append(unescape(words[1]))
            else:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
    for chain in chains:
        if chain["count"] != len(chain["flops"]):
            raise CheckError(f"{path}: {chain['name']} announces {chain['count']} flops "
                             f"and lists {len(chain['flops'])}")
    return chains


def reader_faults(chains, dump):
    """Where the DEF reader took other chains than the scan DEF holds."""
    if len(chains) != len(dump):
        return [f"the DEF reader took {len(dump)} ordered lists from {len(chains)} chains"]
    faults = []
    for chain, read in zip(chains, dump):
        name = f"chain_{chain['index']}"
        ours = [flop for flop, _, _ in chain["flops"]]
        if (read["name"], read["partition"]) != (name, chain["partition"]):
            faults.append(f"the DEF reader took {read['name']} in {read['partition']} where the scan DEF has "
                          f"{name} in {chain['partition']}")
        elif read["flops"] != ours:
            position = next((i for i, (a, b) in enumerate(zip(ours, read["flops"])) if a != b),
                            min(len(ours), len(read["flops"])))
            faults.append(f"the DEF reader took {name} with {len(read['flops'])} flops, the scan DEF has "
                          f"{len(ours)}, first difference at position {position}")
    return faults


def own_faults(chain):
    """Where a chain of the scan DEF disagrees with itself."""
    faults = []
    inverters = sum(inverts for link in chain["links"] for _, inverts in link)
    inverting = sum(sum(inverts for _, inverts in link) % 2 for link in chain["links"])
    cells = sum(len(link) for link in chain["links"])
    if chain["length"] != len(chain["flops"]):
        faults.append(f"table says {chain['length']} flops, the ORDERED list holds {len(chain['flops'])}")
    if chain["at_flops"] + chain["in_links"] != chain["inversions"]:
        faults.append(f"{chain['at_flops']} at flops and {chain['in_links']} in links do not make "
                      f"{chain['inversions']} inversions")
    if (chain["link_cells"], chain["inverters"], chain["in_links"]) != (cells, inverters, inverting):
        faults.append(f"table says {chain['link_cells']} link cells, {chain['inverters']} inverters and "
                      f"{chain['in_links']} inverting links, the comments {cells}, {inverters} and {inverting}")
    if chain["partition"] != f"{chain['clock']}_{chain['edge']}":
        faults.append(f"partition {chain['partition']} of a chain on the {chain['edge']} edge of {chain['clock']}")
    if chain["parity"] != chain["inversions"] % 2:
        faults.append(f"parity {chain['parity']} of {chain['inversions']} inversions")
    return faults


def compare(scan_def, traced):
    """Where a chain differs from the shift test's in its ports, clock, order or inversions."""
    faults = []
    if (scan_def["start"], scan_def["stop"]) != (traced["start"], traced["stop"]):
        faults.append(f"ports: {scan_def['start']} to {scan_def['stop']}, the shift test "
                      f"{traced['start']} to {traced['stop']}")
    if scan_def["clock"] != traced["clock"]:
        faults.append(f"clock: {scan_def['clock']}, the shift test {traced['clock']}")
    ours, theirs = scan_def["flops"], traced["flops"]
    if ours != theirs:
        position = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        mine = " ".join(ours[position]) if position < len(ours) else "the end"
        other = " ".join(theirs[position]) if position < len(theirs) else "the end"
        faults.append(f"order: {len(ours)} flops, the shift test {len(theirs)}, first difference at position "
                      f"{position}: {mine}, the shift test {other}")
    if (scan_def["inversions"], scan_def["parity"]) != (traced["inversions"], traced["parity"]):
        faults.append(f"inversions: {scan_def['inversions']} (parity {scan_def['parity']}), the shift test "
                      f"{traced['inversions']} (parity {traced['parity']})")
    return faults


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    try:
        chains = read_scan_def(argv[1])
        traced = read_traced(argv[2])
        dump = read_dump(argv[3]) if len(argv) == 4 else None
    except (CheckError, OSError, ValueError) as error:
        print(f"check_scan_def: {error}", file=sys.stderr)
        return 1
    if len(chains) != len(traced):
        print(f"FAIL chains: the scan DEF has {len(chains)}, the shift test {len(traced)}")
        return 1
    misread = []
    if dump is not None:
        misread = reader_faults(chains, dump)
        for fault in misread:
            print(f"FAIL reader: {fault}")
        if not misread:
            print(f"PASS reader: the DEF reader took the same {len(dump)} chains, partitions and flops")
    failed = 0
    for chain, other in zip(chains, traced):
        faults = [f"scan DEF: {fault}" for fault in own_faults(chain)] + compare(chain, other)
        for fault in faults:
            print(f"FAIL chain {chain['index']} {fault}")
        if faults:
            failed += 1
        else:
            print(f"PASS chain {chain['index']}: {chain['start']} to {chain['stop']} on {chain['clock']}, "
                  f"{len(chain['flops'])} flops in order, {chain['inversions']} inversions, parity {chain['parity']}")
    print(f"check_scan_def: {len(chains) - failed} of {len(chains)} chains agree with the shift test"
          + ("" if dump is None else ", the DEF reader took " + ("other chains" if misread else "the same chains")))
    return 1 if failed or misread else 0

if __name__ == "__main__":
    sys.exit(main(sys.argv))
