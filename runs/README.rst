.. ============================================================================
.. README.rst : table of implementation runs of ipm
.. ============================================================================

=====================
Implementation runs
=====================

Every run that decided something is listed below, failed ones too. Slack is
at the slow corner (1.08 V, 125 C) with the func constraints, 5% OCV, the
setup uncertainty and scan flip-flops, on placement parasitics. Hold is the
worst after the last repair round over every mode and corner. Cells are the
placed instances without fill. Area is the standard-cell area. For r09 the
slack is sign-off's on extracted parasitics, and the DRC count is the
router's violations after its second pass. For r10 the slack is on
global-route parasitics after repair, and the DRC count is the router's
after its seventh pass. For r11 the slack is on global-route parasitics
after repair on the flow's old timer, and the DRC count is the router's
after its fourth pass. For r13 the slack and area are sign-off's on
extracted parasitics, and the DRC count is the router's at the end of the
route stage (sign-off's DRC, LVS and antenna checks passed too). The same
holds for r14, r15, r15d and r16, whose slack is after the post-route ECO;
r14a is r14's placement with the old tree, stopped in its route stage.
r15c is r15's route with the later ECO, whose sign-off failed antenna on
one net and was stopped in DRC, and r15d is r15c with the ECO's last
antenna step. r16 is one ``make signoff`` from a clean checkout of the
commit that recorded r15d, with the same final database as r15d. r17 is a
second such build of the same commit, for the checksums of release 1.1's
views; its figures are r16's. r18a, r18b and r18c are ECO 1's stage on
release 1.1's final database (level ``ipm_eco1``): r18a's slack is from
the stage's hold rounds on the extracted layout with estimates for the new
nets, and r18b's slack, hold and area are sign-off's, whose electrical
check failed on the fanout of four clock leaves; the cell count of r18b is
the cells that the ECO added. r20 is one ``make signoff`` of both levels
from a clean worktree, stopped once and resumed; its row is ECO 1's
database (``ipm_eco1``), whose sign-off failed on the goal nets_rerouted
alone, while ``ipm`` passed with r16's figures. r21 is release 1.1 rebuilt
by ``make finish`` in a clean worktree (final database byte for byte
release 1.1's), kept for the next clean ``make signoff``; its figures are
r16's. r22a to r22f are trials of ECO 1's route with the unchanged nets
held, on r20's edited database; their DRC count is the router's
violations after the last pass of the last attempt (r22d's 0 left the
256 released nets unrouted), and none reached sign-off. r23 is ``make
signoff`` of both levels in r21's worktree, which started at ECO 1's edit
stage with release 1.1 from r21, stopped once and resumed; its row is
ECO 1's database, which passed sign-off with every goal (503 nets
rerouted), while ``ipm`` passed with r16's figures. r24 is a trial of ECO
1's route step with one held attempt on r23's edited database; its slack
is the stage's, on extracted parasitics, and it did not reach sign-off.
r25 is release 1.2's commit checked out in a worktree with no lock beside
it and run through ``signoff run --only lock,design,bench`` at both
levels; it has no layout. r27 is a set of trials of the gated design
through placement and the tree; its row is trial t2's placement. r28 is one
``make signoff`` of the gated design from a clean checkout; its slack, hold
and area are sign-off's on extracted parasitics, its cell count is the
placed cells without fill and decap, and the project's clock-tree script
failed on it. r29 is the same command on the main line with the slot
statistics mend; its slack and hold are sign-off's, and sign-off's DRC
and LVS passed. r30 is the same command after the post-route ECO gained
its clock rounds, and it restarted from r29's route database (same stage
keys). Its figures are sign-off's. Only hold at the fast corner failed, and
the project's clock-tree script failed on dclk skew. r31 is commit
``04750e0`` built the same way (``make eco``, then ``make signoff``, the
latter run twice because a session's stop ended the first). It gave SIGNOFF
PASS at ``ipm`` with every check passed, and the project's scripts passed.
Its figures are sign-off's. r32 is one
``make signoff`` from a clean checkout of ``258717d`` (same design as
r31): every database up to the final one came out byte-identical to r31's,
and it gave SIGNOFF PASS with r31's figures in 4 h 14 min.

===== ======================= ========= ========= ========= ======== ========= ========= ===============
Run   Stage reached           WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC count  Cells     Cell area (um2)
===== ======================= ========= ========= ========= ======== ========= ========= ===============
r01   placement               -1.839    -882.3    not run   not run  not run   108,111   1,591,643
r02   placement               -0.643    -5.96     not run   not run  not run   100,394   1,560,758
r03   placement               -0.960    -5.07     not run   not run  not run   103,870   1,576,209
r03b  placement repair        -0.245    -1.13     not run   not run  not run   --        --
r04   placement               -0.769    -28.2     not run   not run  not run   100,568   1,526,210
r05   placement               -0.312    -4.53     not run   not run  not run   103,522   1,565,689
r06   placement               -0.291    -0.356    not run   not run  not run   99,658    1,521,808
r07   global route            -0.554    -4.09     +0.049    166,330  not run   --        1,725,739
r08   global route (trial)    -0.348    -4.35     +0.048    1,080    not run   --        --
r09   sign-off, dirty route   -1.692    -358.3    -0.173    0        74,655    --        1,767,490
r10   detailed route, pass 6  -1.835    -598.0    -0.562    0        6,985     118,063   1,755,423
r11   detailed route, pass 3  -1.619    -674.6    -0.455    0        17,299    119,266   1,767,955
r13   sign-off                -0.440    -5.50     -0.354    0        0         --        1,770,490
r14a  detailed route, stopped --        --        --        0        0         --        --
r14   sign-off after ECO      -0.129    -0.554    +0.015    0        0         120,717   1,759,220
r15   sign-off after ECO      -0.089    -0.089    +0.044    0        0         120,785   1,758,226
r15c  sign-off, stopped       +0.053    0.000     +0.052    0        0         --        --
r15d  sign-off after ECO      +0.053    0.000     +0.052    0        0         120,802   1,758,440
r16   sign-off after ECO      +0.053    0.000     +0.052    0        0         120,802   1,758,440
r17   rebuild of r16          +0.053    0.000     +0.052    0        0         --        1,758,440
r18a  ECO 1 hold rounds       -0.54     --        --        --       not run   --        --
r18b  ECO 1 sign-off, failed  +0.035    0.000     +0.049    0        0         +241      1,762,270
r18c  ECO 1 route, cut off    --        --        --        --       --        --        --
r20   ECO 1 sign-off, goals   +0.043    0.000     +0.027    0        0         +232      1,762,270
r21   rebuild of r16 (base)   +0.053    0.000     +0.052    0        0         --        1,758,440
r22a  ECO 1 held route, stop  --        --        --        --       760       --        --
r22b  ECO 1 held route        --        --        --        --       665       --        --
r22c  ECO 1 held route        --        --        --        --       665       --        --
r22d  ECO 1 held route        --        --        --        --       0 (open)  --        --
r22e  ECO 1 held route, stop  --        --        --        --       62        --        --
r22f  ECO 1 held route, 4 att --        --        --        --       4         --        --
r23   ECO 1 sign-off, passed  +0.057    0.000     +0.040    0        0         +232      1,762,265
r24   ECO 1 route, 1 attempt  +0.057    0.000     +0.016    --       0         +232      --
r25   release 1.2 bench only  --        --        --        --       --        --        --
r27   gating trials, t2       -0.906    -39.7     not run   not run  not run   93,487    1,477,582
r28   sign-off, own clock     +0.040    0.000     +0.011    0        0         110,990   1,667,934
      script failed
r29   sign-off, failed setup  -0.401    -0.726    +0.047    0        0         --        --
      and clock slew
r30   sign-off, failed hold   +0.058    0.000     -0.040    0        0         110,641   1,658,030
      at fast; tree script
r31   sign-off, passed        +0.065    0.000     +0.043    0        0         110,648   1,658,129
r32   clean sign-off, passed  +0.065    0.000     +0.043    0        0         110,648   1,658,129
===== ======================= ========= ========= ========= ======== ========= ========= ===============

Each run has a record in this folder that starts with its name. Synthesized
cell counts are in the records: 84,804 at 48 contexts and 82,567 at 32 for
the first RTL, 85,889 at 32 for the RTL of r06.
