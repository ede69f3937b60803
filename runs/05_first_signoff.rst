========================================
Run 05: first whole sign-off of a layout
========================================

The sign-off command ran every check but the function group on the routed layout
of commit 61438ea's flow (run ``lead_full1``).

Result
======

Timing, routing, LVS, grid, power and IR drop passed. These failed::

    FAIL  structure    fail latch: 1 latches not listed ... scan_lockup_15
                       fail unread_input: 66 unread inputs not listed ...
    FAIL  crossings    fail unlisted/func: 87 crossings with no [[crossing]] entry
    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer ...
    FAIL  slack        fail hold/shift/SS: -0.044787 ns, scan_in[13] to
                       u_pass_west.out_data[148]$_DFF_P_/SI
    FAIL  rtl          fail registers: 48 of 17424 registers' next states differ
    FAIL  drc          fail rule/M6.W.2: 891 of 'Max. vertical width of M6 : 640nm'

Diagnosis and fixes
===================

- The lockup latch, the reserved pair bits and the register-port crossings were
  not yet listed; the configuration now lists them with their reasons.
- Input-buffer repair had removed 16 port buffers; repair now keeps them.
- Shift mode holds ``scan_in`` with no minimum delay, which the functional
  constraints leave out of repair; repair now takes the shift mode's minimum delays
  for ``scan_in`` and, in a later run, for the two reset pins.
- The layout was older than the lane RTL; the ``rtl`` check compares with the
  current RTL.
- The stacked vias from the M5 straps to the 1.6 um M8 straps left 1.574 um tall
  M6 pads; with 0.544 um M8 straps no M6 shape is over 0.64 um.

==================  ===========  ============
Figure              Run 05       Fixed in
==================  ===========  ============
Setup at SS, func   +92.4 ps
Hold at FF, func    +9.8 ps
Hold at SS, shift   -44.8 ps     61438ea, 1dfa715
DRC markers         891          9ea982b
Static IR drop      0.54%
Power, workload     78.1 mW
==================  ===========  ============
