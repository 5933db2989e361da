# Router commands of laypnr that OpenROAD lacks, behind names the layout scripts use

# Keeps the given nets on a range of routing layers, such as M6-M7.
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Whether the detailed router can fill what the global route left over capacity; writes the
# crowded areas to the report.
proc routable_despite_congestion {report} {
    return [check_routability -allow_congestion -report_file $report]
}
