b97dd01c9f2d2efd438f004510b9558e890d2eeb41224253ae277a40587197e3  build/corr_band/final.def
c9ae1df6e32e098cbc679ebaafa9454eb1bef7f8623893bf758b673ff9a1e143  build/naryn_corr/final.def
