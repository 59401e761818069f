# The view SDC as the Liberty model sees it, for flow/model_ports.tcl and flow/check_view_models.tcl: the same file
# with its driving cell kept off the clock ports. write_timing_model's arcs start from a sharp clock edge at the
# macro's clock pin and have no clock-transition index; the driving cell on the block's clock port adds about
# 15 ps and a slower edge at the root of the block's tree (at SS in run 9), which a model can't carry and the top's
# clock tree replaces. Fails if the file has no set_driving_cell on [all_inputs].
proc read_model_sdc {path scratch} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
    if {$count != 1} { error "$path: $count set_driving_cell commands on \[all_inputs\], not one" }
    set stream [open $scratch w]
    puts -nonewline $stream $text
    close $stream
    read_sdc $scratch
}
