===============================================
Pumlumon-MTU run table
===============================================

Each run that decided something has a record of its own in this folder. The
table gives the stage reached and the main figures at the slow corner; hold
is the worst at any corner. An overflow marked adj. counts tracks over the
global router's adjusted capacity, where every edge still had free tracks.
A DRC entry of part means that the deck was stopped before it had run on
all of its windows; the run's record says what it found.

===========  =========  ===============  ========  ========  ======  =========  =====  ====================================
Run          Level      Stage reached    WNS (ps)  TNS (ps)  Hold    Overflow   DRC    Area
===========  =========  ===============  ========  ========  ======  =========  =====  ====================================
synth-1      mtu_slice  synthesis        -20       not read  n/a     n/a        n/a    10,753 um2 cells, 66,046 logic
synth-1      mtu_top    synthesis        -89       not read  n/a     n/a        n/a    2,807 um2 cells, 17,130 logic
place-1      mtu_slice  placement        -14.3     -19.4     n/a     n/a        n/a    core 222.48 x 111.24 um
place-1      mtu_top    placement        -741.1    -26,809   n/a     n/a        n/a    die 530.9 x 287.3 um
place-2      mtu_slice  placement, L=32  n/a       n/a       n/a     n/a        n/a    84,963 instances
place-2      mtu_slice  placement, L=16  n/a       n/a       n/a     n/a        n/a    78,831 instances
synth-2      mtu_slice  synthesis, L=16  -46.9     not read  n/a     n/a        n/a    9,906 um2 cells, 61,711 logic
signoff-1    mtu_slice  whole sign-off   +0.8      0         +4.9    0          0      83,273 cells, 66.4% utilization
route-top-1  mtu_top    detailed route   -92.6     -1,242    -0.1    0          1,484  die 530.9 x 287.3 um
place-top-2  mtu_top    placement        -57.3     -228      n/a     n/a        n/a    71.6% utilization, scan pins gated
place-top-3  mtu_top    placement        +55.9     0         n/a     n/a        n/a    reset register a unit, shifter split
route-2      mtu_slice  detailed route   -0.3      -0.3      +2.4    0          0      0.40% drop, 23 hold buffers off
route-2      mtu_top    detailed route   +23.4     0         +6.9    0          0      die 515.4 x 278.6 um
signoff-2    mtu_slice  whole sign-off   -0.9      -0.9      +4.5    0          0      82,848 cells, 0.43% drop
signoff-2    mtu_top    whole sign-off   +14.0     0         +11.4   0          open   18.8% drop, DRC not finished
ir-top-2     mtu_top    drop only        n/a       n/a       n/a     n/a        n/a    18.7% drop with M5 at 2.7 um
route-3      mtu_slice  detailed route   +9.4      0         +5.3    750 adj.   0      gate copies of 16, tap buffers
route-3      mtu_top    detailed route   +18.2     0         +7.9    0          0      12 hold buffers made faster
signoff-3    mtu_slice  whole sign-off   +5.0      0         +2.7    0          0      SIGNOFF PASS, 82,326 cells
signoff-3    mtu_top    whole sign-off   +10.7     0         +10.4   0          3      19.0% drop, 3 grid rules in DRC
ir-top-3     mtu_top    drop, DRC alone  +6.6      0         +10.9   0          part   1.38% drop, stacks under the pins
signoff-4    mtu_slice  whole sign-off   +5.0      0         +2.7    0          0      SIGNOFF PASS, as signoff-3
signoff-4    mtu_top    whole sign-off   +6.6      0         +10.9   0          0      SIGNOFF PASS, 1.38% drop
signoff-5    mtu_slice  whole sign-off   +5.0      0         +2.7    0          0      SIGNOFF PASS, clean checkout
signoff-5    mtu_top    whole sign-off   +6.6      0         +10.9   0          0      SIGNOFF PASS, clean checkout
signoff-6    mtu_slice  release bars     +5.0      0         +2.7    0          0      SIGNOFF PASS, release 1.0
signoff-6    mtu_top    release bars     +6.6      0         +10.9   0          0      SIGNOFF PASS, release 1.0
spares-1     mtu_slice  final layout     +11.8     0         +4.8    767 adj.   n/a    spares without supply connection
spares-2     mtu_slice  final layout     +11.8     0         +4.8    767 adj.   0      30 spare islands, 0.55% of cells
spares-2     mtu_top    final layout     +27.5     0         +9.5    1 adj.     0      45 spare islands, 1.51% of cells
signoff-7    mtu_slice  release bars     +10.3     0         +4.8    767 adj.   0      SIGNOFF PASS, working tree
signoff-8    mtu_slice  release bars     +10.3     0         +4.8    767 adj.   0      SIGNOFF PASS, clean checkout
signoff-8    mtu_top    release bars     +19.7     0         +8.6    1 adj.     0      SIGNOFF PASS; flat timing -20.2 ps
top-rst-1    mtu_top    slack alone      +19.4     0         +10.1   1 adj.     0      reset bound at slice pins; flat +26.4
signoff-9    mtu_slice  release bars     +10.3     0         +4.8    767 adj.   0      SIGNOFF PASS, release 1.1
signoff-9    mtu_top    release bars     +19.4     0         +10.1   1 adj.     0      SIGNOFF PASS, release 1.1, flat +26.4
route-4      mtu_slice  slack alone      -6.5      -12.7     +4.7    1657 adj.  n/a    bridge mended, intake_valid misses
route-4      mtu_top    final layout     +24.5     0         +8.4    3 adj.     n/a    flow figures, 46 spare islands
route-5      mtu_slice  slack alone      +7.6      0         +4.6    1623 adj.  n/a    intake registers on a delayed clock
route-5      mtu_top    final layout     +22.8     0         +6.3    1 adj.     n/a    flow figures, 45 spare islands
signoff-10   mtu_slice  release bars     +7.6      0         +4.6    1623 adj.  0      record check: wire length +3.1%
signoff-11   mtu_slice  release bars     +7.6      0         +4.6    1623 adj.  0      SIGNOFF PASS; ring trunk 0.0%
signoff-11   mtu_top    release bars     +20.5     0         +9.6    1 adj.     0      SIGNOFF PASS, flat +26.8
route-6      mtu_slice  slack alone      +1.8      0         +4.9    862 adj.   n/a    ring root at its leaf buffers
route-6      mtu_top    final layout     +28.2     0         +7.2    1 adj.     n/a    flow figures, 44 spare islands
signoff-12   mtu_slice  release bars     +1.8      0         +4.9    862 adj.   0      SIGNOFF PASS, release 1.2
signoff-12   mtu_top    release bars     +20.9     0         +10.0   1 adj.     0      SIGNOFF PASS, release 1.2, flat +24.6
===========  =========  ===============  ========  ========  ======  =========  =====  ====================================
