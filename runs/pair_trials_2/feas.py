import sys, collections
# offline check: can any order of the observed channel beats meet every slot's bound?
log = sys.argv[1]
credit = len(sys.argv) > 2 and sys.argv[2] == 'credit'
outs = collections.defaultdict(list)   # tile -> [(out cycle, count)]
egs = collections.defaultdict(dict)    # tile -> {cycle: [(lat, bound)]}
for line in open(log):
    p = line.split()
    if not p or p[0] != 'T': continue
    c = int(p[1])
    if p[2] == 'OUT':
        outs[int(p[4])].append((c, int(p[6])))
    elif p[2] == 'SLOT':
        egs[int(p[4])].setdefault(c, []).append((int(p[12]), int(p[14])))
jobs = []
for tile in sorted(outs):
    eg = sorted(egs[tile].items())
    o = [x for x in outs[tile] if x[1] > 0]
    if len(o) != len(eg):
        print('tile', tile, 'outs', len(o), 'egress', len(eg)); 
    chain = []
    for (oc, n), (ec, slots) in zip(o, eg):
        assert n == len(slots), (tile, oc, n, ec, len(slots))
        deadline = min(ec - lat + b for lat, b in slots)  # last good egress cycle
        chain.append([oc + 3, deadline, ec, tile])
    jobs.append(chain)
# credit: the beat three ahead must be taken before the later arrival
if credit:
    for chain in jobs:
        for k in range(len(chain) - 3):
            chain[k][1] = min(chain[k][1], chain[k + 3][0] - 3 + 2)
# chain adjust
for chain in jobs:
    for k in range(1, len(chain)):
        chain[k][0] = max(chain[k][0], chain[k - 1][0] + 1)
    for k in range(len(chain) - 2, -1, -1):
        chain[k][1] = min(chain[k][1], chain[k + 1][1] - 1)
import heapq
allj = sorted([j for ch in jobs for j in ch], key=lambda j: j[0])
t = 0; i = 0; heap = []; worst = -99; late = []
actual = max(j[2] - j[1] for j in allj)
while i < len(allj) or heap:
    if not heap and allj[i][0] > t: t = allj[i][0]
    while i < len(allj) and allj[i][0] <= t:
        heapq.heappush(heap, (allj[i][1], allj[i][0], allj[i][3], allj[i][2])); i += 1
    d, r, tile, ec = heapq.heappop(heap)
    if t - d > 0: late.append((t, tile, d, ec))
    worst = max(worst, t - d)
    t += 1
print(f"beats {len(allj)}  observed worst lateness {actual}  best order lateness {worst}")
for x in late[:10]: print('  late: cycle', x[0], 'tile', x[1], 'deadline', x[2], 'observed', x[3])
