# laypnr hook for flow/place.tcl: routes a copy of the placement and leaves the design as it was
set routable [check_routability -report_file $routability_report]
