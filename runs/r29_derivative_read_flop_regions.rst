=================================================================
r29: SRAM read-data flops held at their pins, trial
=================================================================

The review of release 1.3 found the derivative's SRAM read-data flops 104
to 697 um from their macro's pins on average, up to 1.1 mm, and the plan
counted a few tenths of a milliwatt from shorter read nets. Run r29 laid
the derivative out three times from one netlist and one set of scripts, in
a scratch folder: without regions, with a region 35 um deep in front of
each macro's pin edge (trial a), and with regions three rows deep, 11.34 um
(trial b). The regions are written by ``eco/revb4l_read_regions.tcl``, and
the read nets' capacitance by ``flow/read_nets.tcl`` on the routed layout
with extracted parasitics at the slow corner.

1. Results
==========

The following table compares the three layouts. Slack is the flow's own.
Distances are Manhattan, from each DOUT pin to its flop, and the range runs
over the ten macros. The limit on a read net's capacitance is the macros'
A_DOUT max_capacitance of 64.0 fF in the slow Liberty.

==================================  ==============  ==============  ==============
Figure                              No regions      a, 35 um        b, 11.34 um
==================================  ==============  ==============  ==============
placed setup                        -0.003 ns       +0.320 ns       +0.745 ns
placed utilization                  57.1%           56.9%           57.0%
routed setup, slow                  +0.640 ns       +0.543 ns       +0.685 ns
routed hold, fast                   +0.058 ns       +0.056 ns       +0.060 ns
worst SRAM read path, routed        +0.651 ns       +1.097 ns       +1.029 ns
edges over, last global route       9 on 8          12 on 12        11 on 10
distance, mean                      54 to 665 um    62 to 83 um     51 to 70 um
distance, largest                   136 to 1212 um  111 to 228 um   70 to 172 um
read-net capacitance, mean          9.6 to 23.0 fF  10.8 to 13.1    9.3 to 11.1 fF
                                                    fF
read-net capacitance, largest       43.1 fF         31.7 fF         22.0 fF
buffers on read nets                276             3               0
==================================  ==============  ==============  ==============

No read net came near its limit in any layout, and no global-route edge was
short of tracks.

2. Power
========

A read net switches only as often as its flop's output, which carries the
same data on. Held at the pins, the read nets' switching fell from 0.042
to 0.009 mW by half C V squared times the toggle rate, and the flops'
output nets grew by about as much (0.078 to 0.112 mW), since the wire only
moved from one side of the flop to the other. The saving counted in the
plan is therefore not there. The flow's estimate, with the annotation kept
to the cells that synthesis made, put trial b 0.6 mW above the layout
without regions, most of it in the clock tree, whose leaves reach the
flops in front of the macros.

The first estimates of this run gave trial a 1.8 mW less than the layout
without regions. That was an error of the estimate: the layout's own repair
buffers are numbered anew in every layout and took the activity of
unrelated cells of the annotated run. ``flow/power_estimate.tcl`` now
annotates only the cells that a layout keeps from synthesis and the ports.

3. Decision
===========

Trial b holds every read flop within 172 um of its pin and gains 0.38 ns on
the SRAM read paths, the risk of section 11.6 of the specification, with
no loss elsewhere, so it is taken into the derivative's layout of run
r30. It costs power rather than saving any, and sign-off's figure for it
is that of run r30. Trial a cost 0.10 ns of routed setup and is not used.

4. Not checked
==============

One layout was made for each setting, so differences of about 0.1 ns of
slack lie within the flow's variation from one placement to another. No
sign-off check was run on these layouts.
