Read registers fenced at the macro pins
=======================================

The specification puts each SRAM read register at its macro's data pins. In
run r04 the placer had left many of them far away: a port 0 register of
u_bank4 stood 240 um from its pin, behind a buffer, on a met4 wire that
sign-off's antenna check flagged. Three runs fenced the registers before
global placement, each port's 32 flops in an exclusive region of three rows
just outside the macro halo along its data pins.

=========================  ===================================  ===============
Run                        Fenced                               Overflow (GR)
=========================  ===================================  ===============
f02_read_fences            all 576 flops                        1,430 edges
f03_fences_notch_free      512, not port 0 under the notch      113 edges
f04_fences_north_free      448, not port 0 of the north row     443 edges
=========================  ===================================  ===============

Each run overflowed global routing at the inside corner of the L, where
the gap below the notch, 33 um of rows above the north bank row, meets the
west arm. Its horizontal tracks already carry the write connections of the
banks under the notch, and the fenced registers added their outputs and
pulled the placement of the neighbouring logic toward the gap. Run r04,
without fences, routed with no overflow on the same outline.

The fences were dropped. The read registers are placed freely, and the
antenna misses that started the trial are met by diodes counted as sign-off
counts them (run r05). The placement count of f02 fell to 460,539 um2 from
516,458, since the short macro outputs needed fewer repair buffers, so a
fence that routes would be worth another trial with a wider gap below the
notch, which the frozen outline no longer allows.
