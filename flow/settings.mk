# The stage scripts read these from the environment. A stage is redone when
# a variable that its scripts name changes value.

# synthesis
export SYNTH_CLOCK_PS = 7300
export SYNTH_DRIVER = sg13g2_buf_4
export SYNTH_LOAD_FF = 10
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
	sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# floorplan
# The outline is frozen at RTL freeze, from synthesis at 56% utilization:
# three lanes give a 3:2 die of 2011.68 x 1341.90 um (2,699,472 um2) and a
# core of 1991.52 x 1319.22 um (2,627,253 um2). The four-lane outline was
# 2055.84 x 1372.14 um.
export FLOORPLAN_DIE_AREA = 0 0 2011.68 1341.90
