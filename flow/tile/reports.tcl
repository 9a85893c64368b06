# Slack reports of the tile stages, by corner

proc report_corners {label} {
    foreach corner {slow fast} {
        puts "$label, corner $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
    report_tns -digits 1
}
