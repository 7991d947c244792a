# Hand-off SDC whose port delays count from the clock port instead of their reference register
s/ -reference_pin \[get_pins {[^}]*}\]//
