# the stock repair after placement skips the list of cells kept out, which the other stages apply
set_dont_use $::env(DONT_USE_CELLS)
