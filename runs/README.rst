Runs
====

Every flow run that decided something, newest last. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates, 0.25 ns setup uncertainty and ideal clocks, from
placement parasitics. Cells are standard cells after the floorplan stage, ABC buffers
removed. Hold, overflow and DRC are not measured before the clock tree and routing.

====================  =======  =========  ========  ========  ======  ========  =====  ========  =======  =======
run                   commit   stage      WNS (ns)  TNS (ns)  hold    overflow  DRC    area mm²  cells    placed
====================  =======  =========  ========  ========  ======  ========  =====  ========  =======  =======
trial_place_d8_first  note 1   placement  -2.168    -7,277    --      --        --     1.519     111,482  137,833
trial_place_d8        note 2   placement  -0.420    -27.5     --      --        --     1.502     108,398  --
trial_place_d6        note 3   placement  -0.297    -5.82     --      --        --     1.264     89,119   102,448
trial_place_d6_ties   fd832e7  placement  -0.138    -2.33     --      --        --     1.178     77,250   89,829
trial_place_d6_final  5d541c1  placement  -0.063    -0.568    --      --        --     1.175     77,262   90,511
fifo_south_80         a420ef6  GRT        -0.846    -13.46    -0.115  105       --     1.175     77,262   95,802
route_first           note 4   GRT        -0.547    -2.784    -0.039  154       --     1.175     77,262   96,305
route_first           9163a6b  sign-off   -3.195    -1,127    -0.558  --        436    1.608     77,262   97,040
trial_t0              note 5   GRT        -0.321    -0.858    -0.042  321       --     --        77,262   --
trial_t1              note 5   GRT        -1.225    -5.738    -0.132  5,205     --     --        77,262   --
clean_signoff         a4b088d  GRT        -0.555    -5.732    -0.512  319       --     --        77,262   95,616
clean_signoff         a4b088d  sign-off   -3.453    -976      -0.239  --        437    1.613     77,262   97,445
trial_p4              note 6   placement  -0.125    -0.688    --      --        --     --        77,262   --
trial_p4b             note 6   placement  -1.556    -42.80    --      --        --     --        77,262   --
trial_p4c             note 6   placement  -1.752    -35.96    --      --        --     --        77,262   --
trial_p5              note 6   GRT        -5.447    -715      -0.718  1,975     --     --        77,262   --
trial_c1              note 7   GRT        -0.941    -9.626    -0.032  465       --     --        77,262   --
trial_p5b             note 8   GRT        -3.476    -68.00    -0.222  1,123     --     --        77,262   --
trial_p4g             note 8   GRT        -0.515    -20.11    -0.495  285       --     --        77,262   --
trial_p4g             note 8   route      --        --        --      --        411    --        77,262   --
trial_c2              note 9   CTS        -0.013    -0.026    +0.028  --        --     --        77,262   --
signoff_eco           7f1f35d  GRT        -0.555    -5.732    -0.512  319       --     --        77,262   95,616
signoff_eco           7f1f35d  sign-off   -7.042    -1,040    +0.033  --        240    1.621     77,262   98,164
trial_r               note 10  GRT        -0.698    -23.26    -0.033  15,801    --     --        77,262   96,033
trial_f               note 10  placement  -0.159    -2.902    --      --        --     --        77,262   --
trial_c               note 10  GRT        -2.635    -16.61    -0.209  745       --     --        77,262   96,956
trial_r2              note 10  placement  -0.185    -4.050    --      --        --     --        77,262   --
trial_r4              note 10  placement  -0.341    -9.004    --      --        --     --        77,262   --
trial_c2              note 10  GRT        -4.161    -115.3    -0.517  5,935     --     --        77,262   97,331
flow_c                note 12  GRT        -2.596    -17.96    -0.277  1,656     --     --        77,262   --
trial_eco1            note 11  ECO        -4.201    -406.8    -0.639  --        --     --        77,262   --
trial_c3              note 13  GRT        -9.093    -118.4    -0.234  422       --     --        77,262   --
trial_c4              note 13  GRT        -2.507    -23.19    -0.337  277       --     --        77,262   --
trial_r5              note 13  placement  -0.194    -3.602    --      --        --     --        77,262   --
trial_r6              note 13  CTS        -0.333    -0.961    -0.054  2,638     --     --        77,262   --
trial_r8              note 13  CTS        -5.046    -33.42    +0.012  19,646    --     --        77,262   --
trial_r9              note 13  CTS        -0.424    -2.519    +0.029  6,382     --     --        77,262   --
trial_r10             note 13  CTS        -0.257    -1.916    +0.008  --        --     --        77,262   --
trial_r11             note 13  CTS        -0.125    -0.348    +0.005  3,190     --     --        77,262   --
trial_c6              note 13  CTS        -0.327    -1.866    +0.036  306       --     --        77,262   --
trial_c5              note 13  GRT        -1.258    -68.68    -0.701  205       --     --        77,262   --
trial_r12             note 13  CTS        -0.841    -15.13    -0.034  2,974     --     --        77,262   --
trial_r13             note 13  CTS        -1.615    -38.00    -0.002  11,044    --     --        77,262   --
trial_g1              note 14  GRT        --        --        --      120       --     --        77,262   --
trial_c7              note 14  CTS        -1.955    -255.6    -0.040  --        --     --        77,262   --
trial_g2              note 14  placement  -0.071    -0.413    --      --        --     --        77,262   --
trial_g2              note 14  CTS        -0.631    -9.646    -0.079  137       --     --        77,262   --
trial_g5              note 14  GRT        -0.850    -121.6    -0.225  89        --     --        77,262   --
trial_g6              note 14  GRT        -0.902    -139.0    -0.852  5         --     --        77,262   --
trial_g9              note 14  GRT        -0.602    -31.00    -0.852  0         --     --        77,262   --
trial_g10             note 14  GRT        -1.062    -167.2    -0.852  9         --     --        77,262   --
trial_s1              note 15  CTS        -0.631    -9.646    -0.079  --        --     --        77,262   --
trial_s1              note 15  GRT        -0.607    -56.52    --      537       --     --        77,262   --
flow_d                note 16  placement  -0.071    -0.413    --      --        --     --        77,262   --
flow_d                note 16  CTS        -0.132    -0.152    -0.079  --        --     --        77,262   96,607
flow_d                note 16  GRT        -0.095    -0.152    -0.764  3         --     --        77,262   --
trial_d1              note 16  GRT        -0.356    -0.641    -0.872  0         --     --        77,262   --
flow_d                note 16  route      --        --        --      --        1,415  --        77,262   --
flow_d                note 16  sign-off   -2.709    -268.2    -1.536  --        85     1.655     77,262   --
flow_e                note 17  CTS        -0.132    -0.152    -0.079  --        --     --        77,262   96,621
flow_e                note 17  GRT        -0.187    -0.345    -0.244  0         --     --        77,262   --
flow_e                note 17  route      -0.745    -70.16    -0.156  --        1,094  --        77,262   --
flow_e                note 17  ECO        -0.745    -70.20    -0.155  --        771    --        77,262   --
trial_p1              note 18  placement  -0.057    -0.057    --      --        --     --        77,262   --
trial_p1              note 18  CTS        -0.034    -0.155    +0.061  --        --     --        77,262   96,393
trial_p1              note 18  GRT        -0.133    -0.157    -0.169  0         --     --        77,262   --
trial_e3              note 18  ECO        -2.603    -634.4    +0.098  --        251    --        77,262   --
flow_f                note 18  route      -1.700    -131.8    -0.224  --        2,625  --        77,262   --
flow_f                note 18  ECO        -1.700    -133.1    -0.221  --        1,794  --        77,262   --
flow_f                note 18  sign-off   -1.700    -133.1    -0.221  --        182    1.648     77,262   97,318
flow_g                note 18  CTS        -0.282    -9.493    -0.124  --        --     --        77,262   96,830
flow_g                note 18  GRT        --        --        --      3         --     --        77,262   --
trial_k1              note 19  GRT        -0.604    --        -0.252  5         --     --        77,262   --
trial_k2              note 19  placement  -0.070    --        --      --        --     --        77,262   --
trial_k2              note 19  CTS        +0.012    0.000     -0.012  --        --     --        77,262   96,736
trial_k2              note 19  GRT        -0.206    --        -0.474  10        --     --        77,262   --
trial_k2c             note 19  GRT        -0.057    -0.361    -0.346  3         --     --        77,262   --
flow_h                note 19  placement  -0.070    --        --      --        --     --        77,262   --
flow_h                note 19  CTS        +0.014    0.000     -0.012  --        --     --        77,262   96,761
flow_h                note 19  GRT        -0.108    -0.695    -0.441  4         --     --        77,262   --
trial_k4              note 19  placement  -0.028    --        --      --        --     --        77,262   --
trial_k4              note 19  CTS        +0.005    0.000     -0.086  --        --     --        77,262   96,544
trial_k4              note 19  GRT        -0.192    -1.994    -0.584  4         --     --        77,262   --
trial_k5              note 20  GRT        -0.295    --        -0.453  2         --     --        77,262   --
trial_k6              note 20  GRT        -0.272    -0.648    -0.745  2         --     --        77,262   --
trial_k7              note 20  GRT        -0.106    -0.529    -0.278  0         --     --        77,262   --
flow_i                note 20  placement  +0.004    --        --      --        --     --        77,262   --
flow_i                note 20  CTS        -0.011    -0.023    -0.148  --        --     --        77,262   96,746
flow_i                note 20  GRT        -0.568    -1.643    -0.393  0         --     --        77,262   --
flow_i                note 20  route      -2.507    -200.3    -0.161  --        300    --        77,262   --
flow_i                note 20  ECO        -2.507    -199.1    -0.167  --        81     --        77,262   --
flow_i                note 20  sign-off   -2.507    -199.1    -0.167  --        1      1.662     77,262   --
trial_e4              note 20  ECO        -10.208   -1,102    +0.093  --        31     --        77,262   --
trial_e5              note 20  ECO        -8.896    -461.1    +0.136  --        57     --        77,262   --
flow_j                note 21  GRT        -0.568    -1.643    -0.393  0         --     --        77,262   --
flow_j                note 21  ECO        -2.507    -199.1    -0.167  --        81     --        77,262   --
trial_rc              note 21  placement  -0.191    --        --      --        --     --        77,262   --
trial_rc              note 21  CTS        -0.400    -4.694    -0.111  --        --     --        77,262   98,668
trial_rc              note 21  GRT        -1.444    -26.13    -0.470  0         --     --        77,262   --
place_c6a264f         note 21  placement  +0.064    --        --      --        --     --        78,033   --
walk_place            note 21  placement  +0.048    --        --      --        --     --        82,885   --
rules_place_c         note 21  placement  -0.617    -8.912    --      --        --     --        93,906   --
flow_k                183ea96  placement  +0.064    --        --      --        --     --        78,033   --
flow_k                183ea96  CTS        -2.867    -15.47    -0.101  --        --     --        78,033   97,414
flow_k                183ea96  GRT        -2.665    -15.30    -0.549  0         --     --        78,033   --
trial_rc2             note 22  placement  -0.168    -4.760    --      --        --     --        78,033   --
trial_rc2             note 22  CTS        -2.758    -16.71    -0.170  --        --     --        78,033   --
trial_rc              note 22  ECO        -1.826    -49.54    -0.591  --        262    --        77,262   --
flow_l                dcfea75  placement  -0.074    -0.256    --      --        --     --        78,676   --
flow_l                dcfea75  CTS        -0.160    -0.963    +0.045  --        --     --        78,676   97,936
flow_l                dcfea75  GRT        -1.276    -57.23    -0.711  8         --     --        78,676   --
flow_m                c6bd8db  placement  -0.074    -0.256    --      --        --     --        78,676   --
flow_m                c6bd8db  CTS        -0.160    -0.963    +0.045  --        --     --        78,676   97,936
flow_m                c6bd8db  GRT        -1.048    -90.49    -0.595  0         --     --        78,676   --
flow_m                c6bd8db  route      -3.853    -1,060    -0.502  --        683    --        78,676   --
flow_m                c6bd8db  sign-off   -3.853    -1,060    -0.502  --        66     1.668     78,676   --
trial_eco_size        note 23  ECO        -9.668    -3,103    -0.211  --        42     --        78,676   --
flow_n                5331674  ECO        -3.874    -1,075    -0.476  --        36     --        78,676   --
flow_n                5331674  sign-off   -3.874    -1,075    -0.476  --        9      1.668     78,676   --
trial_o1              note 24  placement  -0.697    -16.06    --      --        --     --        78,676   --
trial_o1              note 24  CTS        -2.161    -151.0    +0.041  --        --     --        78,676   100,118
trial_o1              note 24  GRT        -5.993    -641.7    -0.191  0         --     --        78,676   --
trial_o1b             note 24  GRT        -5.570    -610.0    -0.149  0         --     --        78,676   --
flow_o                e28b75a  placement  -0.099    -0.646    --      --        --     --        77,952   --
flow_o                e28b75a  CTS        +0.003    0.000     -0.221  --        --     --        77,952   99,664
flow_o                e28b75a  GRT        -2.955    -54.77    -0.068  36        --     --        77,952   --
flow_o                e28b75a  route      -3.909    -64.59    -0.038  --        359    --        77,952   --
flow_o                e28b75a  ECO        -3.909    -64.69    -0.048  --        0      --        77,952   --
flow_o                e28b75a  sign-off   -3.909    -64.79    -0.048  --        0      1.740     77,952   102,792
trial_o3              note 24  placement  -0.143    -0.962    --      --        --     --        77,530   --
trial_o3              note 24  CTS        -0.727    -4.204    +0.001  --        --     --        77,530   99,130
trial_o3              note 24  GRT        -1.807    -68.83    -0.175  0         --     --        77,530   --
trial_w1              note 25  placement  -1.119    -31.00    --      --        --     --        82,417   --
trial_w0              9e38a96  placement  -0.143    -0.962    --      --        --     --        77,530   --
trial_w0              9e38a96  CTS        -0.727    -4.204    +0.001  --        --     --        77,530   99,130
trial_w0              note 25  GRT        -1.875    -166.4    -0.143  0         --     --        77,530   --
flow_p                06a835c  GRT        -1.875    -166.4    -0.143  0         --     --        77,530   --
trial_w2              b84ebe9  placement  -0.088    -0.159    --      --        --     --        77,530   --
trial_w2              b84ebe9  CTS        -0.109    -0.109    -0.135  --        --     --        77,530   99,163
trial_w2              b84ebe9  GRT        -1.100    -22.67    -0.175  0         --     --        77,530   --
flow_q                note 26  placement  -0.088    -0.159    --      --        --     --        77,530   --
flow_q                note 26  CTS        -0.109    -0.109    -0.135  --        --     --        77,530   99,163
flow_q                note 26  GRT        -0.728    -12.63    -0.536  0         --     --        77,530   --
flow_q                note 26  route      -1.236    -21.80    -0.412  --        258    --        77,530   --
flow_r                note 27  ECO        -1.251    -21.89    -0.407  --        0      --        77,530   --
flow_r                note 27  sign-off   -1.251    -22.15    -0.407  --        0      1.725     77,530   102,281
trial_q2              note 28  placement  -0.088    -0.159    --      --        --     --        77,530   --
trial_q2              note 28  CTS        -0.109    -0.109    -0.135  --        --     --        77,530   99,163
trial_q2              note 28  GRT        -0.809    -19.79    -0.260  0         --     --        77,530   --
trial_q3              b348c1e  placement  -0.088    -0.159    --      --        --     --        77,530   --
trial_q3              b348c1e  CTS        -0.109    -0.109    -0.135  --        --     --        77,530   99,163
trial_q3              b348c1e  GRT        -0.728    -12.63    -0.536  0         --     --        77,530   --
trial_q4              note 29  GRT        -0.728    -12.63    -0.536  0         --     --        77,530   --
trial_q5              note 29  GRT        -1.100    -22.67    -0.175  0         --     --        77,530   --
trial_q6              note 29  GRT        -0.728    -12.63    -0.536  0         --     --        77,530   --
trial_q7              note 29  GRT        -0.728    -12.63    -0.536  0         --     --        77,530   --
flow_s                d058920  placement  -0.088    -0.159    --      --        --     --        77,530   --
flow_s                d058920  CTS        -0.109    -0.109    -0.135  --        --     --        77,530   99,163
flow_s                d058920  GRT        -0.728    -12.63    -0.536  0         --     --        77,530   --
flow_s                note 30  route      -1.236    -21.80    -0.412  --        258    --        77,530   --
====================  =======  =========  ========  ========  ======  ========  =====  ========  =======  =======

Notes on the commits. Runs before the first commit of the flow came from the working
tree while the walk was being written, and cannot be rebuilt from a commit:

1. First integration at depth 8, before ``709f463``.
2. Depth 8 with the walk's retimed linker and lanes, between ``709f463`` and
   ``896239b``.
3. The RTL of ``896239b`` with the flow scripts that ``73b29a8`` committed, less the
   grouping of tie cells.
4. The flow of ``000839e`` up to the clock tree. Its global route came from the
   global-route stage as committed next, whose only later change is its rule on
   overflow (``route_first.rst``). The second row is the whole sign-off run on the same
   global route, detail-routed by the route stage of ``d8088ff`` (2,031 router
   markers after 8 passes) and finished without the ECO stage. Its figures are
   sign-off's own, with extracted parasitics, and its area is the placed cells' area.

5. The global-route stage of ``a4b088d`` (signals up to TopMetal1) run by hand on the
   clock-tree database of ``route_first``; ``trial_t1`` adds a TopMetal1 obstruction
   over the west column (``column_crossings.rst``).
6. The placement stage of ``ff3ccb8`` run by hand on the power-grid database of
   ``clean_signoff`` with ``trials/column.tcl`` after the global placement
   (``column_crossings.rst``); ``trial_p5`` adds ``trials/channel_blockages.tcl``
   before it and went on through the clock-tree and global-route stages.
7. The clock-tree stage of ``ff3ccb8`` with repeaters on clock wires over 350 um, and
   the global-route stage, run by hand on the placed database of ``clean_signoff``
   (``clock_slew.rst``).
8. The placement, clock-tree and global-route stages of ``7f1f35d`` run by hand on the
   power-grid database of run ``signoff_eco``: ``trial_p5b`` with the channel
   blockages of ``trial_p5`` at 30%, ``trial_p4g`` with ``trials/column.tcl`` parts 2
   and 1 only, as ``trial_p4`` (``column_crossings.rst``).
9. The clock-tree stage of ``7f1f35d`` with a clock slew limit in the constraints, run
   by hand on the placed database of ``trial_p4g`` (``clock_slew.rst``). Its figures
   are the stage's own, with placement parasitics.

10. The stage scripts committed in ``e16162e`` (shared-net buffers, port buffers, repair
    slew limits), run by hand from the synthesized netlist of run ``signoff_eco`` with
    the floorplan of the trial: the rows of ``runs/trials/floorplan_rows.tcl`` in its
    forms R, F, R2 and R4, or the column of ``64f18a6`` (C, and C2 with each wrapper's
    buffer at the point of its band nearest the net's driver). F, R2 and R4 stopped in the
    clock-tree stage; R and C stopped at the global-route stage's overflow check
    (``floorplan_rows.rst``). R, F and C ran before the clock-tree stage's local buffers
    were added, and their grids had the old taps.

11. The rewritten ECO stage (``flow/eco.tcl``) with one timing round, run by hand on the
    routed database of run ``signoff_eco`` with four threads. The figures are the round's,
    which the stage then undid; its router left 12,556 markers (``eco_rounds.rst``).

12. The clock-tree and global-route stages of ``ed47979`` run by hand on the placed
    database of that commit's CI run, eight threads (``floorplan_rows.rst``).

13. The stages of ``837a6e6`` run by hand with four threads, from the placed database of
    ``ed47979``'s CI run (C3, C4, C6; the placement, clock-tree and global-route stages
    did not change between the two), or from the synthesized netlist of run
    ``signoff_eco`` with the column's channels at 130 um (C5) or with the rows floorplan
    of ``runs/trials/floorplan_rows.tcl`` (R5 to R13, with the band's SRAMs 75 um lower,
    70 um in R12 and R13, and not moved in R8), each with the one change that
    ``floorplan_rows.rst`` gives. C3, C4 and C5 ran the global-route stage with the
    router settings that the stage took over afterwards. The CTS rows give the
    clock-tree stage's own figures with placement parasitics, and their overflow comes
    from ten rerouting passes on the database after the tree with no repair, except R6
    and C6, whose figure is the global-route stage's first pass of thirty. R7 (R5's
    placement, no local clock buffers) failed in the clock-tree stage like R5.

14. The stages of ``2b48d68`` run by hand with four threads (``runs/grt_capacity.rst``):
    G1 on C5's clock-tree database with every other SRAM strap deleted, C7 on C5's
    placed database with the same grid and registers grouped before the tree, G2 from
    C5's scan database with the power grid of ``0bab910`` (placed with the same slack,
    TNS and cell area as CI's run of ``0bab910``), and G5, G6, G9 and G10 on G2's clock-tree database with the
    global-route settings of the next commit and the repair steps that the record names.
    G1's overflow is the router's first pass (the stage was stopped in its hold repair),
    and G2's CTS row gives the first pass of its global route.

From ``fifo_south_80`` on, the figures at GRT are from global-route parasitics after the
stage's own repair, and hold is the worse of the two corners.

Records: ``trial_synthesis.rst`` (the cell count and the window depth),
``trial_placement.rst`` (the placed trial netlist) and ``trial_cts_grt.rst`` (trials of
the clock tree and global route stages, by hand on the placed database of
``trial_place_d6_ties``: setup 0.004 ns at the slow corner and hold 0.032 ns at the fast corner after the tree,
and about 1,000 tracks of overflow at global route, mostly at the record FIFO pair) and
``route_first.rst`` (the FIFO pair moved south, wider channels, the first detailed
route, where its markers lie, and the first whole sign-off run),
``floorplan_rows.rst`` (the rows floorplan against the column at global route, the
router's capacity, the placer's density and the clock-tree stage), ``grt_capacity.rst``
(where the column's global route loses its tracks, clocks on TopMetal1, and the repairs
at global route),
``eco_rounds.rst`` (the ECO stage on extracted wires, and the two marker counts),
``bench_tests.rst`` (known misses, a counter burst and a faulty-memory bench),
``walk_waits.rst`` (where the walk waited for the lanes, and lanes that read ahead and
probe, kept as a patch), ``gap_records.rst`` (gap records of every pair and widths
across solid copper, kept as a patch),
``column_crossings.rst`` (where the nets across the west column come from, and trials
at placement and global route to take them off the SRAMs) ``clean_signoff.rst``
(``make signoff`` from a clean clone, and its sign-off run), ``clock_slew.rst``
(where the slow clock pins are, repeaters on long clock wires, and a slew limit in the
constraints) and ``signoff_eco.rst`` (``make signoff`` with the ECO stage from a clean
clone, and its sign-off run) and ``flow_d.rst`` (the flow from synthesis to global route
on an empty build folder, and the antenna step with diodes only) and ``flow_e.rst``
(clock gates beside their trees, the ECO round routed from the start, and the own
checks mended on ``flow_d``'s final database), ``flow_f.rst`` (placement windows, the ECO on corner
parasitics, release 1.0), ``flow_h.rst`` (TopMetal1 tracks as the router uses them, and
the pixel channel's mouth at global route) and ``flow_i.rst`` (TopMetal2 for signals, and
the first sign-off run on the true TopMetal1 tracks), ``release_1.1.rst`` (the
release of run ``flow_i``'s database), ``flow_j.rst`` (release 1.1 rebuilt, its hand-off,
and the flow's wire capacitance against extraction) and ``flow_k.rst`` (the first layouts
of the BIST and overflow mends, the run-start count's path, and trial RC through the ECO
stage), ``flow_m.rst`` (the channel mouth's second strap, the first routed layout of the
present RTL, the antenna round's bound and release 1.2), ``release_1.2.rst`` (the release
of run ``flow_n``'s database), ``area_room.rst`` (how much cell area the present RTL
gives back) and ``flow_o.rst`` (estimates with the extracted wire capacitance, repeaters
on long clock wires, hold repair at global route, the blocked counter, release 1.3).

RTL freeze
----------

The RTL was frozen at commit ``5d541c1``. The runs after it (``route_first.rst``) called
for floorplan and flow changes only: the worst
paths at global route are wire-bound (a clock gate's enable net across the spine in the 80 um run, and
``rb6``'s read data to its collar in the 110 um run), not logic depth. The outline at freeze is the one that
the 53% rule gives from the synthesized cell area of 1,175,109 um²: a die of 2,524.92 by
1,683.28 um (4,250,147 um², 3:2) with a core of 2,501.76 by 1,659.42 um. Any later RTL
change needs a reason from a report, a review or a failing test. Since then the RTL has
changed for the BIST requests around ``rst_n`` (``a63ff1d``), the ``overflow`` flag of
lines that the walk cuts (``10bcd81``) and the timing of its run-start count
(``dcfea75``, ``flow_k.rst``), all in the same outline.

15. The clock-tree stage of ``3d92ef3`` with ``flow/buffer_chains.tcl``'s removal step
    right after the hold repair, and the global-route stage of ``3d92ef3``, run by hand
    with four threads on the placed database of trial G2 (``buffer_chains.rst``). The
    hold figure is the slow corner's.

16. ``make grt`` with the files of ``ab1e189`` and the stage inputs of the next commit,
    four threads, from an empty build folder on a new machine (``flow_d.rst``). Trial D1
    is its global-route stage with diodes only in the antenna step, the stage of the next
    commit, whose ``make grt`` wrote the same database. The route row is the route
    stage of the next commit, twelve threads, on D1's database, taken into the build
    folder as the stage's output; its DRC figure is the router's marker count. The
    sign-off row is the sign-off command's run on the final database of ``make eco``
    (its last steps by hand) and ``make gds``, with the kit's DRC markers. The hold
    figure is the slow corner's.

17. The clock-tree stage of ``db12a18`` (clock gates beside their trees) and the
    global-route, route and ECO stages of that commit, run in trial folder E1 on run
    ``flow_d``'s placed database (``flow_e.rst``), four threads for the tree and global
    route and twelve for the route and ECO stages, and taken into the build folder as the
    stages' outputs. The route and ECO rows are on extracted wires, from the ECO stage's
    own measures; their DRC figure is the router's marker count. The hold figure is the
    slow corner's.

18. Commit ``ed4b8c3`` (a placement window at 80% density on the pixel channel and under
    ``rb6``, corner parasitics and the pin-swap fix in the ECO stage), ``flow_f.rst``.
    Trial P1 ran its placement, clock-tree and global-route stages with four threads on
    run ``flow_e``'s power-grid database; ``make signoff`` from a clean clone wrote the
    same figures for those stages. Trial E3 is that commit's ECO stage on trial E1's
    routed database, eight threads; its row gives the last repair's figures, which the
    stage undid. Run ``flow_f`` is ``make signoff`` from a clean clone of ``ed4b8c3``,
    twelve threads for the route and ECO stages, with the ECO stage and what follows
    from ``cdc6a72`` (last repair off, twelve passes in the antenna round). Its route and
    ECO rows are the ECO stage's own measures on the corner parasitics; the DRC figure is
    the router's marker count there and the sign-off's DRC markers in the sign-off row.
    Run ``flow_g`` is ``make signoff`` from a clean clone of ``ea9e6e2`` (the window
    under ``rb6`` only), which stopped at the global-route stage's overflow check. Hold
    figures are the slow corner's.

19. TopMetal1 tracks at 3.28 um, rail stacks out of the channel mouths and shared nets
    split to fanout 8 (``flow_h.rst``). Trial K1 is the global-route stage of
    ``92b7d5b`` on run ``flow_f``'s clock-tree database with the TopMetal1 tracks made
    again at 3.28 um, eight threads. Trial K2 ran the stages from the floorplan to global
    route of ``92b7d5b`` with 3.28 um tracks from run ``flow_f``'s synthesized netlist,
    six threads, and K2C its global-route stage again on K2's clock-tree database with
    the mouths' stacks removed. Run ``flow_h`` is ``make signoff`` from a clean clone of
    ``7965bcd``, which stopped at the global-route stage's overflow check. Trial K4 ran
    the placement, clock-tree and global-route stages of ``7965bcd`` with six threads on
    ``flow_h``'s grid database, with a 50% window on the pixel channel's mouth. Hold
    figures are the slow corner's.

20. TopMetal2 for signal nets, with keep-outs beside the supply (``flow_i.rst``). Trials
    K5 to K8 ran the global-route stage of ``52928e6`` by hand with four threads on run
    ``flow_h``'s clock-tree database: K5 routed ``flow_h``'s final netlist again from the
    start, K6 took the rail stacks out over 90 um of each mouth, K7 let signals use
    TopMetal2, and K8 (void, not in the table) gave Metal3 its full capacity in the
    mouth. Run ``flow_i`` is ``make signoff`` from a clean clone of ``464947e``, the
    first run on the true TopMetal1 tracks to reach sign-off. The DRC column holds the
    router's markers in its route and ECO rows and the sign-off's DRC markers in its
    sign-off row. Trials E4 and E5 are the ECO stage of ``e60cb25`` with its last repair
    on, run by hand on ``flow_i``'s routed database (six and twelve threads), E5 with the
    hold repair alone and a bound on legal displacement; their rows give the last
    repair's own figures, which the stage then undid. Hold figures are the slow corner's.

21. Run ``flow_j`` is ``make grt``, ``make eco`` and ``make finish`` from a clean clone of
    ``ea7399d``, release 1.1's RTL and flow, with the figures of run ``flow_i``
    (``flow_j.rst``). Trial RC is its placement, clock-tree and global-route stages with
    the wire capacitance fitted to its extraction. Run ``place_c6a264f`` is ``make place``
    of the RTL with the BIST and overflow mends in the outline of RTL freeze (68.2% placed),
    ``walk_place`` the same with the lanes that read ahead merged in (72.7%,
    ``walk_waits.rst``), and ``rules_place_c`` the gap-record trial on a die sized again
    for its cells (``gap_records.rst``).

22. Run ``flow_k`` is ``make signoff`` from a clean clone of ``183ea96``, stopped by hand
    in its route stage (``flow_k.rst``). ``trial_rc2`` is its placement and clock-tree
    stages with the fitted wire capacitance of trial RC, from its grid database, stopped
    in global route. The ``trial_rc`` ECO row is ``make eco`` on trial RC's routed database.
    Run ``flow_l`` is ``make signoff`` from a clean clone of ``dcfea75``, stopped by the
    global-route stage's overflow check.

23. Run ``flow_m`` is ``make signoff ROUTE_THREADS=8`` from a clean clone of ``c6bd8db``
    on run ``flow_l``'s build folder (``flow_m.rst``); its ECO stage undid the antenna
    round. Trial ``eco_size`` is the ECO stage of ``da61c31`` (the last repair on, sizing
    and pin swaps only) on ``flow_m``'s routed database with six threads; its row gives the
    last repair's own figures, which the stage undid, and the trial was stopped in its
    antenna round. Run ``flow_n`` is ``make signoff ROUTE_THREADS=8`` from a clean clone of
    ``5331674`` on ``flow_m``'s build folder, which ran the ECO stage and every later step
    again; its final database is release 1.2. In the sign-off rows the DRC column holds
    the sign-off's DRC markers. Hold figures are the slow corner's.

24. Trials ``o1`` and ``o1b`` ran placement, the tree and global route of the flow
    changes of ``8136b03`` on the RTL of release 1.2, from run ``flow_m``'s grid
    database; ``o1`` legalized the global-route repair with every cell free, ``o1b`` with
    the unchanged cells locked (``flow_o.rst``). Run ``flow_o``'s stages up to global
    route ran on the working tree of ``8136b03`` from an empty build folder, and the run
    is ``make signoff ROUTE_THREADS=12`` from a clean clone of ``e28b75a`` on that folder
    with ``GRT_OVERFLOW_LIMIT=36``. Hold in these rows is the worse of the slow and fast
    corners, except in the sign-off row, where it is the slow corner's. In the route and
    ECO rows the DRC column holds router markers, in the sign-off row the sign-off's DRC
    markers. Trial ``o3`` is ``0a152f1`` with the blocked ``number + 1`` of ``9e38a96``
    applied, from synthesis on an empty build folder, four threads; its route was
    started after this record was written and did not finish within the session.

25. Trials ``w0`` and ``w1`` ran from synthesis on empty build folders, four threads
    each, side by side. ``w0`` is the RTL of ``9e38a96``; its global-route row is the stage
    of ``06a835c`` (legal placement that frees only the cells near misplaced ones), run
    on its tree database. ``w1`` is the same RTL with ``runs/trials/walk_read_ahead.patch``
    (``walk_waits.rst``). Hold in the tree and global-route rows is the worse of the slow
    and fast corners. Run ``flow_p`` is ``make signoff ROUTE_THREADS=12`` from a clean
    clone of ``06a835c`` on ``w0``'s build folder, whose stages up to global route it took
    over by their hashes (``flow_p.rst``); its route stage had not finished at the end of
    the session. Trial ``w2`` ran the sources of ``b84ebe9`` from placement on ``w0``'s
    grid database, four threads.

26. Run ``flow_q`` is ``make signoff ROUTE_THREADS=12`` from a clean clone of ``90d2935``
    on an empty build folder up to the end of the route stage, and from the ECO stage on
    ``make signoff ROUTE_THREADS=12`` from a clean clone of ``709dd31`` on the same folder
    (``flow_q.rst``). Its route row is the ECO's first measurement of the routed database
    on extracted wires, with the router's markers in the DRC column. Hold in the tree,
    global-route and route rows is the worse of the slow and fast corners.

27. Run ``flow_r`` is ``make signoff ROUTE_THREADS=12`` from a clean clone of ``c258deb``
    on a copy of run ``flow_q``'s build folder, whose stages from synthesis to route it
    took over by their hashes (``flow_r.rst``). Its final database is release 1.4. The
    ECO row is the ECO's own figure after its second reconnect round, and the sign-off
    row the sign-off command's, with its DRC markers in the DRC column.

28. Trial ``q2`` is ``make grt`` from a clean clone of ``c258deb`` on an empty build
    folder, four threads, beside run ``flow_r``'s ECO. Its placement and tree repeat run
    ``flow_q``'s, and its global route does not (``flow_r.rst``).

29. Trials ``q3`` to ``q7`` run the global-route stage on run ``flow_q``'s clock-tree
    database (``grt_repeat.rst``). ``q3`` is ``make signoff ROUTE_THREADS=12`` of
    ``b348c1e`` from a clean clone on an empty build folder, stopped by hand at the start
    of its route stage. ``q4`` and ``q5`` are ``make grt`` of ``b348c1e``, and ``q6`` and
    ``q7`` ``make grt`` of ``b348c1e`` with the change that ``d058920`` commits (legal
    placement in a process of its own), each from a clean clone whose build folder held
    ``flow_q``'s databases up to the tree, four threads, two side by side.

30. Run ``flow_s`` is ``make signoff ROUTE_THREADS=12`` from a clean clone of ``d058920``
    on an empty build folder (``flow_s.rst``). Its route row is the ECO's first
    measurement of the routed database on extracted wires, with the router's markers in
    the DRC column, as in note 26. Its ECO had not finished when this table was written.
