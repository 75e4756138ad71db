==========
Run table
==========

Every run that decided something is listed below, with the stage it
reached and its figures at SS (0.63 V, 100 C, 941 ps on clk_core, 5% OCV,
uncertainty and scan flops in). Timing at placement uses ideal clocks and
estimated wires. Area is standard-cell area without taps. A dash marks a
figure that the run does not give.

===== ============================ ========== ========= ========== ========= ======== ===== ========== ============
Run   Design                       Stage      WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (um2) Commit
===== ============================ ========== ========= ========== ========= ======== ===== ========== ============
001   both levels, INV_MACS = 1    synthesis  --        --         --        --       --    2,429 lane a687d94
                                                                                            10,066 top
002   mrx_lane                     placement  -15.7     -36.7      +17.5     --       --    --         bc526fa
003   mrx_top RTL                  bench      --        --         --        --       --    --         6e6fdb9
004   mrx_top, trial in scratch    placement  -269.9    -72,629    +41.6     --       --    --         a687d94
004   mrx_top                      placement  -156.8    -22,521    +33.4     --       --    --         6f5742d
005   mrx_lane                     placement  -17.4     -54.7      +20.3     --       --    2,570      ff3e0d2
005   mrx_top                      placement  -44.1     -554.3     +30.1     --       --    11,847     ff3e0d2
006   mrx_lane, LVT in repair      placement  0.0       0.0        +20.3     --       --    --         8acc742
006   mrx_top, LVT in repair       placement  -1.5      -1.9       +26.2     --       --    --         8acc742
007   mrx_lane                     sign-off   +13.5     0.0        +3.7      0        0     2,679      8acc742
008   mrx_top                      clock tree 0.0       0.0        +5.5      --       --    --         8acc742
008   mrx_top                      global rt. -9.9      -31.1      -1.5      0        --    --         8acc742
009   mrx_top                      sign-off   -39.4     -2,555     -29.1     0        0     12,738     91d549d
010   mrx_top, ECO stage           sign-off   -5.9      -12.3      -13.3     0        0     12,773     f78388e
011   mrx_top, second ECO round    sign-off   +8.2      0.0        -13.3     0        0     12,779     346e667
012   mrx_lane, write decode       sign-off   +16.2     0.0        +3.5      0        0     2,671      30237df
013   mrx_top, corner floorplan    placement  -2.3      -2.3       +32.4     --       --    --         4e9ec73
013   mrx_top, try 6 trees         global rt. 0.0       0.0        +3.5      0        --    --         014f4ac
014   mrx_top, ECO route probe     det. route --        --         --        --       0     --         f7dbbf6
015   mrx_lane, empty build        sign-off   +16.2     0.0        +3.5      0        0     2,671      484bf05
015   mrx_top, empty build         placement  -2.3      -2.3       +17.6     --       --    --         37ddc62
015   mrx_top, leaf balance        clock tree 0.0       0.0        +8.2      --       --    --         7852294
015   mrx_top, leaf balance        global rt. -34.2     -601.9     -0.1      0        --    --         aae387f
015   mrx_top, detailed route      det. route -41.8     -850.0     -22.4     0        0     --         aae387f
015   mrx_top, first ECO stage     det. route -4.3      -7.6       -7.7      0        0     --         e7f4390
015   mrx_top, second ECO stage    sign-off   +4.9      0.0        -0.7      0        0     12,439     3ef9397
015   mrx_top, trim stage          sign-off   +4.9      0.0        +3.5      0        0     12,439     016cbfb
016   mrx_top, lane clock entries  sign-off   +4.9      0.0        +3.5      0        0     12,440     ce4f75e
017   mrx_lane, release attempt    sign-off   +16.2     0.0        +3.5      0        0     2,671      5ac3099
017   mrx_top, release attempt     global rt. -34.4     -603.1     -0.1      0        --    --         5ac3099
017   mrx_top, release attempt     sign-off   +7.9      0.0        -9.4      0        0 (a) 12,440     5ac3099
018   mrx_lane                     sign-off   +16.2     0.0        +3.5      0        0     2,671      ee6f820
018   mrx_top, lane-input patch    sign-off   +9.7      0.0        -19.3     0        0     --         aa80368 (b)
019   mrx_top, empty build         det. route --        --         --        0        0     --         ce3eaa1 (c)
020   mrx_lane, empty build        sign-off   +16.2     0.0        +3.5      0        0     2,671      e54de80
020   mrx_top, empty build         det. route 0.0       0.0        +1.4      0        2 (d) --         cba03e4 (d)
021   mrx_lane, empty build        sign-off   +16.2     0.0        +3.5      0        0     2,671      14c5f4b
021   mrx_top, empty build         sign-off   +7.8      0.0        +5.3      0        0     12,439     14c5f4b (e)
022   mrx_lane, empty build        sign-off   +16.2     0.0        +3.5      0        0     2,671      24954b6
022   mrx_top, empty build         sign-off   +13.3     0.0        +2.1      0        0     12,438     24954b6 (f)
023   mrx_top, trim stage          sign-off   +7.7      0.0        -2.3      0        0     12,438     d9921c2 (g)
024   mrx_top, trim in rounds      sign-off   +7.7      0.0        +4.3      0        0     12,438     969ea59 (h)
025   mrx_lane, empty build        sign-off   +16.2     0.0        +3.5      0        0     2,671      969ea59
025   mrx_top, empty build         sign-off   +7.7      0.0        +4.3      0        0     12,438     969ea59 (i)
026   mrx_lane, repaired RTL       sign-off   +16.7     0.0        +2.5      0        0     2,675      d4c293b (j)
026   mrx_top, repaired RTL        clock tree --        --         --        --       --    --         d4c293b (j)
027   mrx_lane, repaired RTL       sign-off   +16.7     0.0        +2.5      0        0     2,675      e801aea
027   mrx_top, repaired RTL        trim stage -7.5      -7.5       +4.4      0        0     --         e801aea (k)
028   mrx_top, trim with sizing    final      +6.2      0.0        +4.8      0        0     12,543     8423eab (l)
029   mrx_lane, nine bench runs    sign-off   +16.7     0.0        +2.5      0        0     2,675      a33989d
029   mrx_top, ECO clock sinks     sign-off   +0.4      0.0        +5.4      0        0     12,543     8b61904 (m)
030   mrx_lane, core reset repairs sign-off   +8.5      0.0        +5.7      0        0     2,672      2878cdc (n)
030   mrx_top, core reset repairs  global rt. -46.4     -356.9     -5.6      --       --    --         2878cdc (n)
031   mrx_lane, empty build        sign-off   +8.5      0.0        +5.7      0        0     2,672      4215a54 (o)
031   mrx_top, empty build         global rt. -46.4     -356.9     -5.6      0        --    --         4215a54 (o)
031   mrx_top, first ECO stage     det. route -5.9      -16.2      -8.8      0        0     --         4215a54 (o)
031   mrx_top, second ECO stage    det. route -0.6      -0.6       +2.0      0        0     --         4215a54 (o)
031   mrx_top, trim stage          sign-off   -6.9      -6.9       +5.3      0        -- (o) --         4215a54 (o)
032   mrx_top, flavour swap stage  sign-off   +6.8      0.0        +5.3      0        0     12,786     2db1ff6 (p)
===== ============================ ========== ========= ========== ========= ======== ===== ========== ============

(a) Sign-off's DRC on its 155 windows; the trim stage's detailed route had
left 847 markers (run 017).

(b) Up to the first ECO stage at ee6f820; from the second ECO stage on at
aa80368 (run 018).

(c) Stopped in the second ECO stage (run 019); 0 markers after the
detailed route and after the first ECO stage.

(d) Second ECO stage's database at e54de80, read by the trim stage. The
trim stage's incremental route left 2 M3 shorts at e54de80 and again at
cba03e4; its full reroute then reached 0 markers, and the stage's session
was stopped by the out-of-memory killer (run 020).

(e) Every sign-off check passed but the rebuilt views (the committed ones
are run 016's); flat timing func SS failed at -4.2 ps on lane1_valid
(run 021).

(f) Every sign-off check passed but the rebuilt views; flat timing func FF
and shift FF failed at -2.1 ps on scan_in[22] into
u_pilot_det0.digit_two[1]_reg/SI, whose input delay the ECO stages had
counted from a reference register picked before the parasitics were read
(run 022).

(g) Started from an empty build at 24954b6; second ECO stage at 2a35943,
trim stage at d9921c2. Sign-off failed on hold at FF, scan_in[24] into
u_inv_engine.datapath_g[0].u_datapath.product_imag[55]_reg/SI, whose wire
the trim stage's route had shortened (run 023).

(h) Trim stage and later steps at 969ea59 on run 023's second ECO stage;
every sign-off check passed (``--record``) and every own check of the top
(run 024).

(i) Every sign-off check passed but the rebuilt views (the committed ones
at 969ea59 are run 016's); the top's final layout and views are byte for
byte run 024's (run 025).

(j) From an empty build folder. The lane's sign-off failed on its rebuilt
views (run 015's were committed) and one unlisted crossing; the top's
clock stage stopped on the lane's new slow-view clk_lane mean, 222.2 ps
against 225 ps in the constraints (run 026).

(k) Resumed in run 026's build folder; the trim stage read a setup miss on
its extraction of the second ECO stage's route that no swap could mend
and was stopped (run 027).

(l) Trim stage and later steps at 8423eab on run 027's second ECO stage.
Timing figures from the flat timing check on the final netlists (func SS
setup, func and shift FF hold); the clock report failed on clk_core skew
at the top, 97.5 ps; the top's sign-off run had not ended (run 028).

(m) ECO stages and later steps at 8b61904 on run 027's detailed route;
the top's sign-off passed with ``--record`` and every own check passed,
the clock report among them (run 029).

(n) From an empty build folder at 2878cdc, 10 threads; the lane's
sign-off passed with ``--record`` at c0ffd5c. The machine was shut down
during the top's second ECO stage, and the top's databases were lost
(run 030).

(o) From an empty build folder at 4215a54, 10 threads, with the flow's
inputs of run 030; the lane's release sign-off passed (28 checks), and the
top's stages repeat run 030's figures. Resumed in the same build folder
from the second ECO stage. The trim stage's route fell back to a full
reroute; sign-off with ``--record`` failed only setup at SS (-6.935 ps)
and was stopped in its DRC check (run 031).

(p) The fourth ECO stage (flavour swaps) at 4 threads, and fill, final
and hand-off at 6, at 2db1ff6 on a copy of run 031's build folder; the
top's sign-off with ``--record`` passed on its second try; the first
failed levels, the lane's run being missing from the copy (run 032).
