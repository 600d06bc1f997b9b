Repair after global placement
=============================

The placed block of p06 held 50,444 standard cells against 31,292 from
synthesis. The placement added 19,299 buffers and inverters, of which
8,067 were inverters used in pairs. Nearly all came from the repair pass
that timing-driven global placement runs at an overflow of 0.3, and they
stayed where the nets had since become short. At the end of placement
7,125 of them sat on nets with a single load, and 8,021 on 6,985 nets
whose pins lay within 200 um of each other.

The state that pass repaired was rebuilt by stopping global placement at
an overflow of 0.3 without repair. The cells were still spreading, 33,010
pins broke the 0.5 ns slew limit and 1,538 the load limits, and timing
read a miss of 162 ns behind those slews. Repair for slew and load alone
then inserted 8,150 buffers on 4,533 nets over the slew limit and 1,658
over their load limit, and left a miss of 1.78 ns that the placement later
closes without help. The placer's pass also repairs that miss, which
accounts for the other half of its cells. The constraints set no fanout
limit, so none was repaired.

The runs below therefore hold all repair until global placement has ended.
Repair for slew and load follows it, setup repair only where a path fails,
and after legalization a second repair for slew and load with a second
legalization. Legalization moved cells by up to 250 um and had left about
90 pins over the slew limit in p06, none in these runs.

With the placer's repair kept, density alone did not change the count (p07
against p06). Without that repair the count falls by a fifth at every
density tried. Higher density shortened the nets further, but the estimate
of global routing, run on a copy of each placed design, then found the
column channels and the inside corner overfull. The table gives the
routing demand as the tracks wanted beyond 115% of what detailed routing
fills with ease.

==========================  ========  ========  ========  ========  ========  ========
Figure                      p06       p07       p08       p09       p10       p11
==========================  ========  ========  ========  ========  ========  ========
Repair in global placement  yes       yes       no        no        no        no
Density                     0.60      0.80      0.60      0.70      0.80      0.60
Padding (sites each side)   0         0         0         0         0         2
WNS (ns)                    +0.71     -0.02     +0.27     +0.47     +1.06     +0.65
Standard cells              50,444    49,697    40,389    40,542    39,766    40,771
Cell area (um2)             555,751   548,804   491,221   493,092   486,602   493,657
Tracks over 115%            126       801       2,113     10,489    2,357     496
Routing verdict             routes    fails     fails     overfull  overfull  fails
==========================  ========  ========  ========  ========  ========  ========

Without the repaired cells the placer packs the same logic into less room,
so at the same density global routing wanted about 2,000 tracks more than
for p06, most of them in the column channels and at the inside corner. Two
free sites counted beside each cell in global placement (p11) brought that
back to about 400 to 500 over three seeds, for about 400 more cells than
without padding. Four sites (p12) asked for 3,363 tracks. The three seeds
of p08 and p11 gave the figures below.

==============  =======================  =======================
Seed            p08 cells, WNS, tracks   p11 cells, WNS, tracks
==============  =======================  =======================
1               40,389, +0.27, 2,113     40,771, +0.65, 496
2               40,472, +0.33, 2,724     40,594, +0.85, 392
3               40,218, -0.09, 1,995     40,384, +0.37, 456
==============  =======================  =======================

Each run after p06 that passed global routing failed the estimate at its
first detailed routing, with about two million violations. Part of them
lie in windows of the column channels that hold no net, so not all of them
come from the placement. The estimate runs that detailed routing only
where global routing is tight, which p06 was not, so the verdicts do not
compare and the demand of global routing is compared instead.

The trials repaired setup on failing paths alone. The flow repairs setup
only when a path fails, since on a met clock the repair resizes most cells
for margin. No run with p11's settings failed a path, so the two agree.

The flow takes p11's settings, with the placer's repair held back, density
0.60 and two sites of padding in global placement. The rerun in the flow's
own build (p13) gave the same placement, 40,771 cells and a WNS of +0.65
ns, with the floorplan check at 7 of 7 and no pin over its slew or load
limit.
