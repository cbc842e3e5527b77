# worst and total negative slack of setup and hold at each corner, in ns
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      puts [format "%s %s %s: worst %.3f ns, total %.1f ns" $label $corner $check $worst $total]
    }
  }
}
