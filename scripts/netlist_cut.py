#!/usr/bin/env python3
# ==============================================================================
# netlist_cut.py  A flat gate netlist cut at its state, for a combinational
#                 comparison of two netlists of one level
# ==============================================================================
"""Usage: netlist_cut.py NETLIST OUT.v OUT.keys MODULE [--keep FILE] LIB...

Registers and latches become an input (their state, named after the
instance) and an output (their next state: D, or SI under SE). Clock gates
give their enable (ENA or SE) as an output. Macros' and hardened blocks'
outputs become inputs and their inputs outputs, pin by pin. Ports stay
ports; scan_en and test_mode are tied low, so that the comparison is the
functional mode. Ports of the written module are keyed by these names, so
that two netlists with the same registers and macros give the same ports.
LIB files give the macros' pin directions. --keep names the outputs to keep.
"""
import re, sys, gzip

TOK = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def expect(condition, where):
    if not condition:
        sys.exit("netlist_cut: netlist not understood near %r" % (where,))


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for m in TOK.finditer(text):
        yield m.group(0)


def parse(path):
    toks = list(tokens(open(path).read()))
    i = 0
    ports = {}   # name -> (dir, msb, lsb)
    insts = []   # (cell, name, {pin: [bits]})
    assigns = []
    n = len(toks)

    def name(t):
        return t[1:] if t.startswith("\\") else t

    def expr(j):
        # returns (list of bit names MSB first, next index)
        t = toks[j]
        if t == "{":
            bits = []
            j += 1
            while toks[j] != "}":
                if toks[j] == ",":
                    j += 1
                    continue
                b, j = expr(j)
                bits += b
            return bits, j + 1
        if "'" in t:
            w, v = t.split("'")
            base = v[0]; val = v[1:]
            num = int(val, {"b": 2, "h": 16, "d": 10}[base])
            w = int(w)
            return ["1'b%d" % ((num >> k) & 1) for k in reversed(range(w))], j + 1
        nm = name(t)
        j += 1
        if j < n and toks[j] == "[":
            idx = toks[j + 1]
            if toks[j + 2] == ":":
                hi, lo = int(idx), int(toks[j + 3])
                j += 5
                rng = range(hi, lo - 1, -1) if hi >= lo else range(hi, lo + 1)
                return ["%s[%d]" % (nm, k) for k in rng], j
            j += 3
            return ["%s[%s]" % (nm, idx)], j
        if nm in ports and ports[nm][1] is not None:
            d, hi, lo = ports[nm]
            rng = range(hi, lo - 1, -1) if hi >= lo else range(hi, lo + 1)
            return ["%s[%d]" % (nm, k) for k in rng], j
        if nm in vecs:
            hi, lo = vecs[nm]
            rng = range(hi, lo - 1, -1) if hi >= lo else range(hi, lo + 1)
            return ["%s[%d]" % (nm, k) for k in rng], j
        return [nm], j

    vecs = {}
    while i < n:
        t = toks[i]
        if t in ("module",):
            while toks[i] != ";":
                i += 1
            i += 1
            continue
        if t == "endmodule":
            i += 1
            continue
        if t in ("input", "output", "inout", "wire"):
            d = t
            i += 1
            hi = lo = None
            if toks[i] == "[":
                hi, lo = int(toks[i + 1]), int(toks[i + 3])
                i += 5
            while True:
                nm = name(toks[i])
                if d == "wire":
                    if hi is not None:
                        vecs[nm] = (hi, lo)
                else:
                    ports[nm] = (d, hi, lo)
                i += 1
                if toks[i] == ",":
                    i += 1
                    continue
                expect(toks[i] == ";", (path, toks[i - 3:i + 3]))
                i += 1
                break
            continue
        if t == "assign":
            lhs, i = expr(i + 1)
            expect(toks[i] == "=", (path, i))
            rhs, i = expr(i + 1)
            expect(toks[i] == ";", (path, i))
            i += 1
            assigns.append((lhs, rhs))
            continue
        # instance
        cell = t
        inm = name(toks[i + 1])
        i += 2
        expect(toks[i] == "(", (path, cell, inm, toks[i]))
        i += 1
        pins = {}
        while toks[i] != ")":
            if toks[i] == ",":
                i += 1
                continue
            expect(toks[i] == ".", (path, inm, toks[i]))
            pin = toks[i + 1]
            expect(toks[i + 2] == "(", (path, i))
            i += 3
            if toks[i] == ")":
                bits = []
            else:
                bits, i = expr(i)
            expect(toks[i] == ")", (path, inm, pin, toks[i]))
            i += 1
            pins[pin] = bits
        i += 1
        expect(toks[i] == ";", (path, inm))
        i += 1
        insts.append((cell, inm, pins))
    return ports, insts, assigns


def lib_dirs(files):
    """cell -> {pin: dir} from Liberty (pins and buses)."""
    out = {}
    for f in files:
        txt = (gzip.open(f, "rt") if f.endswith(".gz") else open(f)).read()
        for cm in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", txt):
            start = cm.end()
            nxt = re.compile(r"\bcell\s*\(").search(txt, start)
            body = txt[start:nxt.start() if nxt else len(txt)]
            d = out.setdefault(cm.group(1), {})
            for pm in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                dm = re.compile(r"direction\s*:\s*\"?(\w+)").search(body, pm.end())
                if dm: d.setdefault(pm.group(2), dm.group(1))
    return out


def esc(s):
    if s[:2] in ("q:", "d:", "e:", "m:") or s[:3] in ("pi:", "po:"):
        return "k_" + re.sub(r"\W", "_", s)
    return "\\" + s + " "


def main():
    args = sys.argv[1:]
    keep_file = None
    if "--keep" in args:
        k = args.index("--keep")
        keep_file = args[k + 1]
        del args[k:k + 2]
    if len(args) < 4:
        sys.exit(__doc__)
    net, out, keys_out, modname = args[:4]
    libs = args[4:]
    dirs = lib_dirs(libs)
    ports, insts, assigns = parse(net)
    ties = {"scan_en": "1'b0", "test_mode": "1'b0"}
    lines = []
    ins, outs = [], []
    body = []

    used = set()

    def w(b):
        if b.startswith("1'b"):
            return b
        if b in ties:
            return ties[b]
        used.add(b)
        return esc(b)

    for nm, (d, hi, lo) in ports.items():
        bits = [nm] if hi is None else ["%s[%d]" % (nm, k) for k in range(min(hi, lo), max(hi, lo) + 1)]
        for b in bits:
            if b in ties:
                continue
            key = ("pi:" if d == "input" else "po:") + b
            if d == "input":
                ins.append(key)
                body.append("assign %s = %s;" % (esc(b), esc(key)))
            else:
                outs.append(key)
                body.append("assign %s = %s;" % (esc(key), esc(b)))
    for lhs, rhs in assigns:
        for a, b in zip(lhs, rhs):
            body.append("assign %s = %s;" % (w(a), w(b)))
    seq = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|dtx_lane)")
    for cell, inm, pins in insts:
        if not pins:
            continue
        if not seq.match(cell):
            conns = ", ".join(".%s(%s)" % (p, w(b[0]) if b else "") for p, b in pins.items())
            body.append("%s %s (%s);" % (cell, esc(inm), conns))
            continue
        if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
            s = "q:" + inm
            ins.append(s)
            if "QN" in pins and pins["QN"]:
                body.append("assign %s = ~%s;" % (w(pins["QN"][0]), esc(s)))
            if "Q" in pins and pins["Q"]:
                body.append("assign %s = %s;" % (w(pins["Q"][0]), esc(s)))
            d = "d:" + inm
            outs.append(d)
            if "SE" in pins:
                body.append("assign %s = %s ? %s : %s;" % (esc(d), w(pins["SE"][0]), w(pins["SI"][0]), w(pins["D"][0])))
            else:
                body.append("assign %s = %s;" % (esc(d), w(pins["D"][0])))
            continue
        if cell.startswith("ICG"):
            e = "e:" + inm
            outs.append(e)
            se = w(pins["SE"][0]) if "SE" in pins else "1'b0"
            body.append("assign %s = %s | %s;" % (esc(e), w(pins["ENA"][0]), se))
            continue
        if cell not in dirs:
            sys.exit("netlist_cut: no pin directions for %s (%s)" % (cell, inm))
        cd = dirs[cell]
        for p, bits in pins.items():
            if p in ("clk", "CLK") or p.startswith("lclk") or p in ("bbclk",):
                continue
            dr = cd.get(p)
            if not dr:
                sys.exit("netlist_cut: no direction for %s/%s" % (cell, p))
            for k, b in enumerate(reversed(bits)):
                key = "m:%s.%s[%d]" % (inm, p, k)
                if dr == "output":
                    ins.append(key)
                    if not b.startswith("1'b"):
                        body.append("assign %s = %s;" % (w(b), esc(key)))
                else:
                    outs.append(key)
                    body.append("assign %s = %s;" % (esc(key), w(b)))
    if keep_file:
        keep = set(open(keep_file).read().split())
        drop = [k for k in outs if k not in keep]
        outs = [k for k in outs if k in keep]
        used.update(drop)
    with open(out, "w") as f:
        f.write("module %s (%s);\n" % (modname, ", ".join(esc(k) for k in ins + outs)))
        for k in ins:
            f.write("input %s;\n" % esc(k))
        for k in outs:
            f.write("output %s;\n" % esc(k))
        for u in sorted(used):
            f.write("wire %s;\n" % esc(u))
        f.write("\n".join(body))
        f.write("\nendmodule\n")
    with open(keys_out, "w") as f:
        for k in ins:
            f.write("in %s\n" % k)
        for k in outs:
            f.write("out %s\n" % k)


main()
