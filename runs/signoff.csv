name,figure,value
sdu_chip,excepted_endpoints,6220
sdu_chip,exceptions,25
sdu_chip,hold_slack_ns,-0.101958
sdu_chip,max_delays_ns,53.333
sdu_chip,multicycles,3
sdu_chip,period_ns,8.333
sdu_chip,setup_slack_ns,-0.671228
sdu_chip,timed_endpoints,57803
sdu_chip,wire_length_um,4.07279e+06
