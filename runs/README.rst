Runs
====

Each row is one build of sfm_chip at NUM_MULT = 6, named by what changed. Setup is at the slow
corner and hold at the fast corner unless a figure names another, overflow counts the gcell
edges over capacity that global routing left, and DRC counts the router's markers after
detailed routing (sign-off's own DRC is in the sign-off records). Area is the standard-cell area
without fillers. A short record of each run that decided something lies beside this file.

======================================= ============== ========= ======== ================ =========== ===== ============ ===============================
Run                                     Stage reached  WNS (ns)  TNS (ns) Hold WNS (ns)    Overflow    DRC   Area (um2)   Record
======================================= ============== ========= ======== ================ =========== ===== ============ ===============================
trial, 100 um bands                     6_final        +0.534 GR 0        -0.353 no wires  66 edges    0     952,257      route-overflow, extracted-timing
trial, timed on its own SPEF            6_final        -0.172    n/a      -0.148           66 edges    0     952,257      extracted-timing
140 um bands, 24 um channel             6_final        +0.312    0        +0.053           0           0     941,131      route-overflow
same, north and south pad straps        5_global_route n/a       n/a      n/a              22 edges    n/a   n/a          route-overflow, pad-straps
48 um channel, repair stage             6_final        +0.164    0        +0.100           0           0     943,827      extracted-timing
pin-edge port budgets, shift repair     6_final        -0.047    -0.05    +0.075           0           0     see below    sdc-ports
======================================= ============== ========= ======== ================ =========== ===== ============ ===============================

The WNS of the last two rows is the flow's own extraction. Its worst paths are the ``rst_n``
bound, which that extraction reads about 2 ns slower than sign-off does (see the tools' notes).
