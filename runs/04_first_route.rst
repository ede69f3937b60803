============================
Run 04: first detailed route
============================

The three-lane design with inferred clock gates went through the clock tree,
global and detailed routing (commit 3990530).

Result and diagnosis
====================

Global routing had no overflow, but the first detailed route left 1,668
violations, nearly all on M4 at the macros' pin columns. Where an M5 track crossed
the 24 nm pins, the router dropped its via on the pin, and the via's M4 end broke
the spacing to the macro's supply stripes and blockage. Centring the pins on
tracks made it worse (3,955).

Fix
===

Each macro origin is set so that its pin column lies midway between two M5 tracks.
That left 390 violations, all in the channel of banks 4 and 5, where global routing
was 122% full over the banks. The bank pair channels went from 10 to 14 um, and
the gap between pairs from 4.32 to 8.64 um.

==========================  ======  =====
Figure                      Before  After
==========================  ======  =====
Router violations           1,668   0
Setup WNS at SS, extracted  n/a     +85 ps
Hold WNS at FF, extracted   n/a     +3.3 ps
==========================  ======  =====

Some later runs still left 37 to 77 markers over the banks next to their pins, so
the bank channels went to 18 um, and the route and the ECO stage end with a pass
that mends what is left (0 markers in every run since, commit 61438ea).
