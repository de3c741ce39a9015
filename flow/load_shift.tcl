# SHIFT MODE
# One shift clock drives both clock ports, so the paths between the two trees get a hold relation
# that the functional constraints cut. The shift scenes are made before the constraints are read
# again, because the tester's port delays count from the mean arrival in those scenes.
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
read_sdc -mode shift $::env(SDC_SHIFT)
