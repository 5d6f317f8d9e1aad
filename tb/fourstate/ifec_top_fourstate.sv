// Four-state run of the top: the lane port check sits in every lane. Kept out of tb/ itself, so
// that the sign-off bench, which takes every file there, never binds it.
bind ifec_lane ifec_tb_lane_known u_known (.*);
