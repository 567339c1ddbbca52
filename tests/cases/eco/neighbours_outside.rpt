violation type: Corner Spacing
	srcs: net:u_regs/_1300_ net:u_regs/_1301_
	bbox = (41.6390, 17.3700) - (41.6470, 17.3880) on Layer M2
