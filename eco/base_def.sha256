fd6db4c892da0476b10876d2092c451df233da67c139bb26d94c535de7459d8e  build/flow/15_eco.def
