model:
	$(MAKE) -C model model
