2649d1daa31e2832f34d3b1ba0a4dfe0c73101b474667ff82270cf3e3ac9c6cb  build/layout/6_final.def
