# breadth-first search of response merges 0 and 1 and the bank W selection
# usage: python3 model/merge_refusal.py MUTANT [SPACING], MUTANT 1 gives every tie to the south partition

import sys
from itertools import product
MUT = int(sys.argv[1])
SPACING = int(sys.argv[2]) if len(sys.argv) > 2 else 4

def merge_eval(m, nv, sv, take):
    colv, r0, r1, sl, tie, sf = m
    if nv and sv:
        ls = sf if tie else sl
    else:
        ls = sv
    free = (not colv) or take
    load = free and (nv or sv)
    nr = (not nv) or (free and not ls)
    sr = (not sv) or (free and ls)
    rn0 = (min(r0 + 1, 3) if (nv and not nr) else 0)
    rn1 = (min(r1 + 1, 3) if (sv and not sr) else 0)
    cvn = load or (colv and not take)
    wn = max(rn0, rn1)
    sf2 = sf
    if load and nv and sv:
        sf2 = True if MUT else (not ls)
    nxt = (cvn, rn0, rn1, rn1 > rn0, rn1 == rn0, sf2)
    return nr, sr, cvn, wn, nxt

def pick_column(ev, ov, ew, ow, of):
    if ev and ov and ew != ow:
        return ow > ew
    return ov and ((not ev) or of)

def step(state, loads):
    merges, pick_odd, odd_first, parts = state
    wv = merges[0][0] or merges[1][0]
    takes = (wv and not pick_odd, wv and pick_odd)
    # partitions: index order ch0 north m0, ch4 south m0, ch1 north m1, ch5 south m1
    outs = []
    newm = []
    for k in range(2):
        nv = parts[2*k][0]; sv = parts[2*k+1][0]
        nr, sr, cvn, wn, nxt = merge_eval(merges[k], nv, sv, takes[k])
        outs.append((nr, sr, cvn, wn)); newm.append(nxt)
    readies = [outs[0][0], outs[0][1], outs[1][0], outs[1][1]]
    ofn = (not pick_odd) if wv else odd_first
    po = pick_column(outs[0][2], outs[1][2], outs[0][3], outs[1][3], ofn)
    newparts = []
    loss = False
    maxrun = 0
    for p in range(4):
        v, a, run = parts[p]
        rdy = readies[p]
        run2 = run + 1 if (v and not rdy) else 0
        maxrun = max(maxrun, run2)
        v2 = v and not rdy
        if loads[p]:
            if v2:
                loss = True
            newparts.append((True, 0, 0 if not v2 else run2))
        else:
            newparts.append((v2, min(a + 1, SPACING), min(run2, 6)))
    return (tuple(newm), po, ofn, tuple(newparts)), loss, maxrun

init_m = (False, 0, 0, False, True, False)
init = ((init_m, init_m), False, False, tuple((False, SPACING, 0) for _ in range(4)))
seen = {init: None}
frontier = [init]
best = 0
bestst = None
lossfound = None
while frontier:
    nf = []
    for s in frontier:
        parts = s[3]
        opts = [[False] + ([True] if parts[p][1] >= SPACING - 1 else []) for p in range(4)]
        for loads in product(*opts):
            n, loss, mr = step(s, loads)
            if mr > best:
                best = mr; bestst = (s, loads)
            if loss and lossfound is None:
                lossfound = (s, loads)
            if n not in seen:
                seen[n] = (s, loads)
                nf.append(n)
    frontier = nf
print("mutant", MUT, "spacing", SPACING, "states", len(seen), "longest refusal run", best, "loss", lossfound is not None)

def trace(target):
    path = []
    s = target
    while seen[s] is not None:
        prev, loads = seen[s]
        path.append(loads)
        s = prev
    return path[::-1]
if lossfound or best >= 3:
    s, loads = lossfound if lossfound else bestst
    p = trace(s) + [loads]
    for i, l in enumerate(p):
        print(i, ''.join('L' if x else '.' for x in l))
