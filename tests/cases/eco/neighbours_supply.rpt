violation type: Short
	srcs: net:VDD net:access_wdata\[1\]
	bbox = (41.6390, 17.3700) - (41.6470, 17.3880) on Layer M2
