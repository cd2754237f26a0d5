func slow setup 54.0883
func slow hold 25.6276
func fast setup 189.8588
func fast hold 4.5326 ps
