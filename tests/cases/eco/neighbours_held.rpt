violation type: Corner Spacing
	srcs: net:access_wdata\[1\] net:u_regs/_1300_
	bbox = (41.6390, 17.3700) - (41.6470, 17.3880) on Layer M2
