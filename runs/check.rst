Floorplan check
===============

``make check`` runs ``scripts/check_floorplan.tcl`` on the placed DEF of each
level, with the routing layers that the flow resolves from its own settings.
On runs L4 and T4 it reported every target met::

    pass  utilization 59.9% within 3 points of 58%
    pass  outline 690.3 x 359.6 um, 1.92:1
    lane: all targets met
    top: all targets met

1. Failures seen
----------------

The check failed on real layouts twice before it passed. On run L3 it found
no halo in the DEF, because ``set_macro_halo`` is kept only for the macro
placer; the hooks now give each macro an odb halo, which the DEF carries. It
also failed the occupancy copies, which ``place_macro`` had put 24 nm above
the core's lower edge to bring their pins onto tracks; the check now allows
0.1 um there. The LVT target was added after run L3 showed 11,453 RVT scan
flops (``lane_placed.rst``).

It was then run on three bad inputs in a scratch folder, and failed on each
with exit code 1:

=========================================  =======================================================
Bad input                                  Output
=========================================  =======================================================
lane config with ``MAX_ROUTING_LAYER``     ``FAIL  routing layers end at M6 (flow: M7)``
of M7
top DEF with lane 5 turned to MX           ``FAIL  lane 5 in row 1, R0, pin edge on the spine (MX)``
a DEF that does not exist                  ``FAIL  missing file build/flow/bad/missing.def``
=========================================  =======================================================

An order file that cannot be read stops the script with a Tcl error, which
also ends with exit code 1.

2. Not checked
--------------

The check does not judge pin spacing, the M7 straps' overlap with each lane's
M6 pins, or whether a macro's supply pins reach the grid. Timing, congestion
and the spine's width are recorded in ``runs.rst`` and ``top_spine.rst``.
