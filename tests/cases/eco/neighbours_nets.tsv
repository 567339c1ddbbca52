access_wdata\[1\]	drives spare_29_ao21_0/A2
