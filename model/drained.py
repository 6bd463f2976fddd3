"""STATUS.drained as seen at the ports: D(t) for every rising edge of clk, and the value a STATUS read returns.

An edge is a dict with "rst_n" (0, 1, or None while unknown), "accepted" (the kind of the west beat taken at
the edge, or None) and "winner" (True when a winner record is taken on the east port at the edge). Times are
integers in picoseconds.

    python3 model/drained.py TRACE     # checks every STATUS read of a trace in the form that read_trace takes
"""
import bisect
import sys

KIND_DESCRIPTOR = 4


def drained(edges):
    """D(t) for every edge, None where it is unknown (before the first edge with rst_n low, or after one
    with rst_n unknown until the next)"""
    values = []
    blocks = 0
    known = False
    for edge in edges:
        if edge["rst_n"] is None:
            known = False
            values.append(None)
            continue
        if edge["rst_n"] == 0:
            known = True
            blocks = 0
            values.append(0)
            continue
        if not known:
            values.append(None)
            continue
        if edge.get("accepted") == KIND_DESCRIPTOR:
            blocks += 1
        if edge.get("winner"):
            if blocks == 0:
                raise ValueError("winner record taken with no block in the core")
            blocks -= 1
        values.append(int(edge.get("accepted") is None and blocks == 0))
    return values


def lag_bounds(clk_ps, ring_ps):
    """a read sampled less than the first figure after an edge t0 shows D before t0, and one sampled the
    second figure or more after t0 shows D after t0"""
    return 2 * clk_ps + 2 * ring_ps, 4 * clk_ps + 2 * ring_ps


def read_values(edge_times, values, sample_ps):
    """the values that STATUS[2] may return for a read whose synchronizer samples at ring_clk edge s
    (sample_ps, two ring_clk cycles before the node samples byte 10); None if any of them is unknown"""
    last = bisect.bisect_right(edge_times, sample_ps) - 1
    if last < 3:
        return None
    if any(value is None for value in values[last - 3:last + 1]):
        return None
    allowed = {values[last - 2]}
    if edge_times[last] == sample_ps:
        allowed.add(values[last - 3])
    return allowed


def status_read(edge_times, values, byte10_ps, ring_ps):
    return read_values(edge_times, values, byte10_ps - 2 * ring_ps)


def read_trace(path):
    """clk edges ("c TIME RST_N KIND WINNER", with x for unknown and - for no beat) and STATUS reads ("s TIME"
    when the node samples byte 10, with the time of s, then "r VALUE" when its response returns, and "k" when
    a ring reset drops the reads still in the ring)"""
    times = []
    edges = []
    reads = []
    pending = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["c"] and len(words) == 5:
                times.append(int(words[1]))
                rst_n = int(words[2]) if words[2] in ("0", "1") else None
                accepted = None if words[3] == "-" else int(words[3])
                edges.append({"rst_n": rst_n, "accepted": accepted, "winner": words[4] == "1"})
            elif words[:1] == ["s"] and len(words) == 2:
                pending.append(int(words[1]))
            elif words[:1] == ["r"] and len(words) == 2 and pending:
                reads.append((pending.pop(0), words[1]))
            elif words == ["k"]:
                pending.clear()
            else:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line.rstrip()))
    return times, edges, reads


def check_trace(path):
    times, edges, reads = read_trace(path)
    values = drained(edges)
    checked = 0
    unknown = 0
    failures = 0
    for sample_ps, value in reads:
        allowed = read_values(times, values, sample_ps)
        if allowed is None:
            unknown += 1
            continue
        checked += 1
        if value not in ("0", "1") or int(value) not in allowed:
            failures += 1
            print("drained: read sampled at %d ps returned %s, allowed %s" % (sample_ps, value, sorted(allowed)))
    print("drained: %d clk edges, %d reads checked, %d unknown, %d wrong" % (len(edges), checked, unknown, failures))
    return 1 if failures or checked == 0 else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: drained.py TRACE")
        sys.exit(2)
    sys.exit(check_trace(sys.argv[1]))
