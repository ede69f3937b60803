============================
Run 03: first full placement
============================

The full design (four lanes, before clock-gate inference) was taken through
floorplan, power grid, scan swap and stitch, and timing-driven global
placement (commit a174a3e).

Result
======

The placed design met the plan's placement budget of -59 ps, with ideal
clocks, placement wires, 5% derates (10% on the macros) and 35 ps of setup
uncertainty at SS.

=====================  ==================
Figure                 Value
=====================  ==================
Core                   281.23 x 200.88 um
Utilization, placed    53.7%
Setup WNS / TNS at SS  -55.1 ps / -227.6 ps
Hold at SS, ideal      +16.4 ps
Scan chains            16 of 1,238-1,239
=====================  ==================

Every violating path ran from the lane dealer's key register into the easternmost
lane's seeded key sum: a 56-bit add and the parity trees in one cycle, plus about
115 ps of wire.

What followed
=============

The lane now takes the bucket indices from the hash units and stores them with
the key, so no hash sits in the lane's input cycle. The early sign-off run on this
placement took 820 s, most of it on about 2,000 shift-mode delay bounds on the
ports; shift mode got port budgets of its own (40% of the 10 ns period outside),
and the early run fell to 296 s.
