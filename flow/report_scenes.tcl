# report_scenes prints setup slack, setup TNS and hold slack of each mode and corner, in ps, since
# report_worst_slack gives only the worst over all of them
proc report_scenes {} {
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "scene %-10s setup %8.2f  tns %9.2f  hold %7.2f" [$scene name] $setup $tns $hold]
    }
}
