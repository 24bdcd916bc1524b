Runs
====

One line for each run that decided something; its record is the file of
the same name. Slack is sign-off's where the run had a sign-off, else the
flow's own estimate (marked ``flow``). Overflow counts global-routing edges
over capacity after the last repair, DRC the detailed router's violations,
and area the standard-cell area.

====================  ===============  ==============  =====  ============  ========  ===  ============
run                   stage reached    setup WNS (SS)  TNS    hold (FF)     overflow  DRC  cell area
====================  ===============  ==============  =====  ============  ========  ===  ============
r01-l8-trial          placement        +39.9 ps flow   0      --            --        --   18,058 um2
r02-l4-trial          placement        +50.3 ps flow   0      --            --        --   8,926 um2
r03-first-routing     sign-off, part   +24.7 ps        0      +7.4 ps       10        0    --
r04-sram-clock        routing          +15.4 ps flow   0      +7.7 ps flow  --        0    --
r05-full-signoff      whole sign-off   +23.0 ps        0      +7.2 ps       5         0    9,027 um2
r06-power-grid        routing          +16.4 ps flow   0      +8.1 ps flow  10        0    --
r07-signoff-pass      whole sign-off   +24.3 ps        0      +7.8 ps       10        0    9,034 um2
r08-l5-l6-trial       placement        +38.8 ps flow   0      --            --        --   11,942 um2
r09-l5-freeze         floorplan        --              --     --            --        --   --
r10-clock-estimates   routing          +21.4 ps flow   0      +9.2 ps flow  --        0    --
r11-clock-wires       routing          --              --     --            --        0    --
r12-final-revision    routing          +12.2 ps flow   0      +7.6 ps flow  74        0    12,916 um2
r13-base-signoff      whole sign-off   +13.3 ps        0      +8.1 ps       --        0    12,114 um2
r14-record            sign-off, part   +13.3 ps        0      +8.1 ps       --        --   12,114 um2
r15-base-record       whole sign-off   +13.3 ps        0      +8.1 ps       --        0    12,114 um2
r16-sram-tree         routing          +10.4 ps flow   0      +8.5 ps flow  --        0    --
r17-base-signoff      whole sign-off   +12.0 ps        0      +8.8 ps       --        0    12,114 um2
r18-dcrc-first        sign-off, fail   --              --     --            --        0    --
r19-dcrc-signoff      whole sign-off   +14.2 ps        0      +7.6 ps       --        0    13,055 um2
r20-release           whole sign-off   +12.0 / +14.2   0      +8.8 / +7.6   --        0    --
r21-drc-seeds         sign-off, part   --              --     --            --        0    --
r22-clock-balance     routing          +10.5 ps flow   0      +8.2 ps flow  --        0    --
r23-clock-signoff     whole sign-off   +16.1 / +16.4   0      +8.3 / +8.5   --        0    --
r24-release           whole sign-off   +16.1 / +16.4   0      +8.3 / +8.5   --        0    --
r25-drc-seeds         sign-off, part   --              --     --            --        0    --
r26-mutant-proofs     formal proofs    --              --     --            --        --   --
r27-g1250-trials      placement        -2.3 ps flow    -6.6   --            --        --   12,292 um2
r28-g1250-closure     whole sign-off   +6.9 ps         0      +6.5 ps       --        0    12,618 um2
r29-release           whole sign-off   three, as r23   0      as r23, r28   --        0    --
r30-spares            whole sign-off   +18.7 ps        0      +8.7 ps       --        0    12,222 um2
r31-meco              sign-off, part   +18.7 ps        0      +8.7 ps       --        0    12,222 um2
r32-release           whole sign-off   four, as r30,   0      four          --        0    --
                                       r31 and +17.1,
                                       +7.3 ps
r33-list-select       sign-off, part   +13.2 ps        0      +10.1 ps      2         0    11,519 um2
r34-l8-top-trial      placement        +60.5 ps flow   0      --            140       --   9,332 um2
r35-survivor-top      bench runs       --              --     --            --        --   --
r36-l8-top-route      sign-off, part   +13.4 ps        0      +11.0 ps      614       0    9,273 um2
r37-l8-signoff        whole sign-off   +13.2 ps        0      +10.1 ps      --        0    11,698 um2
                      (block), both    (block), +13.4         +11.0 ps                     (block),
                      levels, flat     (top), +13.0           (top),                       9,907 um2
                                       flat                   +10.1 flat                   (top)
r38-block-mutants     mutant runs      --              --     --            --        --   --
r39-l8-top-eco        sign-off, part   +12.1 ps (top)  0      +11.0 ps      --        0    9,907 um2
                                       +11.7 flat             (top)                        (top)
r40-release           whole sign-off   six, as r32,    0      six, as r32,  --        0    --
                                       +13.2 (block),         +10.1
                                       +12.1 (top)            (block),
                                                              +11.0 (top)
r41-cycle-probes      bench runs       --              --     --            --        --   --
====================  ===============  ==============  =====  ============  ========  ===  ============

``runs/signoff.csv`` is written by the sign-off command (``--record``) and
holds the figures of the last recorded whole run.
