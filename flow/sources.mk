# RTL file list of bfw: designs/bfw.json when it exists, else rtl/*.sv. BFW_RTL given by the caller wins.
ifeq ($(strip $(BFW_RTL)),)
  ifneq ($(wildcard $(BFW_ROOT)/designs/bfw.json),)
    BFW_RTL := $(addprefix $(BFW_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BFW_ROOT)/designs/bfw.json))
  else
    BFW_RTL := $(sort $(wildcard $(BFW_ROOT)/rtl/*.sv))
  endif
endif
