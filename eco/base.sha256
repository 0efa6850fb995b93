b87ed4586b80fbcc760c62b4d7cc7c64cdb5e516bb29817617549fb3efd6c619  build/stlb/final/stlb.def
