# The floorplan weighed beside the wide channel store's column: the two channel macros at the
# west edge, 1.084 um in from the tone pins' shapes, pins east toward the four lanes, which then
# stand between them and the pair macros; the tone pins' wires reach the ingress over the macros.
# For the run record's comparison only. flow/settings.tcl reads this file last.
source flow/settings_compact_wide.tcl
set chan_plan west
