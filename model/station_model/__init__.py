# Station reference model
