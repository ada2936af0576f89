# Cells that placement and repair add join the supply nets here, since the
# flow connects supplies only once more, at its final report.
global_connect
