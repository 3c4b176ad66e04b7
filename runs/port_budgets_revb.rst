Port budgets of revision B on the base placement
================================================

The second review asked whether revision B's 520 ps LLR output budget needs
a limit on dec_clk insertion delay (case S4). Port budgets count from the
mean clock arrival at the port registers (``at_mean_arrival`` gives the
delays a reference pin), so insertion delay does not enter the port paths.
What remains is clock-to-output, buffers and wire within the budget, and the
spread of the port registers around the mean.

The placed base design (floorplan C, ideal clocks, SS, OCV) was timed with
the base budgets and with revision B's, at the base pins, by ``make
time-ports``.

==================  ==============  ==============  ==========
port group          base (ps)       revision B      budget B
==================  ==============  ==============  ==========
tone inputs         +434.8          +345.8          445 ps
llr_ready           +325.7          +325.7          400 ps
tone_ready          +172.2          +172.2          40%
LLR outputs         +344.9          +224.9          520 ps
==================  ==============  ==============  ==========

The LLR outputs keep 225 ps under revision B's budget before the pins move
to the south edge. The move adds up to about 100 um of wire from the
southeast output registers, which the ECO buffers. The check must be
repeated on the routed database with propagated clocks, where the port
registers' spread around the mean counts too.
