Final layouts of both levels
============================

Sign-off holds shift-mode port budgets to the registers' mean clock arrival.
The top's SDC counted the observation inputs' shift budget from the fb_clk
edge, so sign-off read them 147 ps short of the tester's 3 ns, and the flow,
which read the same SDC, padded those inputs for a hold of 0 ps against the
edge. That padding left no room for the func capture window at SS (-11 ps),
however the padding cells were chosen (RVT, then LVT buffers, then RVT feedback
trees). Counted from the mean arrival, shift hold at those pins asks no padding
and the capture window is met at both corners::

    flow-032  setup/func/SS  -0.008 ns  obs1_data[3] -> u_receiver1.u_writer.rise_data[3]
    flow-034  u_receiver0, u_receiver1 meet at SS and FF in both modes

=====================  ==============  ==============  =================
figure                 dpd_branch      dpd_top         note
=====================  ==============  ==============  =================
setup SS (sign-off)    -20.7 ps        -21.3 ps        DAC windows
hold SS (sign-off)     -15.8 ps        -19.0 ps        DAC windows only
hold FF (sign-off)     -3.6 ps         -3.2 ps         DAC windows only
global route           4 edges over    no overflow     all with free
                       adjusted cap.                   tracks
DRC (router)           3               0               M5 at core_clk pin
cells                  24,020          30,987          without taps, fill
cell area              3,641 um2       4,682 um2
utilization            52.9%           65.7%
clock insertion SS     255-270 ps      131 ps at the   underated, at the
                                       partition       flops (CTS-0901)
                                       pins, up to
                                       435 ps
=====================  ==============  ==============  =================

The top's last whole run (``runs/signoff/dpd_top-flow-034.txt``) ended SIGNOFF
FAIL on one item alone: the open-item row for shift-mode hold at the
observation pins, under which nothing failed any more. The row is removed. Its
other misses are listed: the DAC windows, ``scan_in[6]`` into ``u_branch3`` by
1.5 ps at SS (the top's only other setup end), the partitions' scan_in pins in
both equivalence checks, 496 undecided correlator registers in the proof
against the RTL, and the core reset's crossing check. The run was not repeated
with the corrected list. The partition's last run ended SIGNOFF OPEN
(``runs/signoff/dpd_branch-flow-033.txt``), so the top's levels check is open
too.

The partition's rebuild with this flow moved its clock pin's wire onto a VSS
strap: since the straps stand 2.7 um apart, the pin at the middle of the north
edge lies on a strap column, and three M5 spacing markers stay however often
the net is rerouted. The earlier build of the same floorplan (flow-030) routed
clean. Placing the pin midway between two strap pairs (0.7 um from the middle
of the edge) is the fix to try next; it was not run.

Not run: an ECO round on the routed databases for the DAC windows, since their
misses come from the lane's structure and the partition's model, not from
repairable paths, and the own checks of ``scripts/checks.mk``, which the root
Makefile does not include yet.
