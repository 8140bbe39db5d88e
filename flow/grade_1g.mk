# Layout settings of the 1 GHz speed grade, ahead of the flow's defaults
