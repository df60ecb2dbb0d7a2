c4281f2826f3513b5bd464ba809c84038da6e2a050d2b0ef9c9bd5ce906d1cf1  build/eco/layout/6_final.def
