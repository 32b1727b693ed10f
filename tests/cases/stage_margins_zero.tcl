# a margin table with no margin at any stage, for margin-check-bad
set stage_margins(place) 0
set stage_margins(cts) 0
set stage_margins(global_route) 0
