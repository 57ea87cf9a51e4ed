# the repair after global routing keeps each cell's threshold flavour. Its wire estimate is
# pessimistic, and swapping flavours there raised the SLVT share from 17% to 31%, over the
# specification's 28%, where sizing alone closed the same paths.
set ::env(SKIP_VT_SWAP) 1
