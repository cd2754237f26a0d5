func slow setup 0.054088
func slow hold 0.025628
func fast setup 0.189859
func fast hold 0.004533
