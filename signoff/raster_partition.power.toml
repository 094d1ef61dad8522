# Supply feed points of raster_partition on its M9 straps under the bump pads, from flow/top_pdn.tcl
[power]
sources.VDD = [
  ["M9", 26.000, 17.000],
  ["M9", 26.000, 21.000],
  ["M9", 26.000, 25.000],
  ["M9", 26.000, 29.000],
  ["M9", 26.000, 33.000],
  ["M9", 18.000, 17.000],
  ["M9", 18.000, 21.000],
  ["M9", 18.000, 25.000],
  ["M9", 18.000, 29.000],
  ["M9", 18.000, 33.000],
  ["M9", 26.000, 67.000],
  ["M9", 26.000, 71.000],
  ["M9", 26.000, 75.000],
  ["M9", 26.000, 79.000],
  ["M9", 26.000, 83.000],
  ["M9", 18.000, 67.000],
  ["M9", 18.000, 71.000],
  ["M9", 18.000, 75.000],
  ["M9", 18.000, 79.000],
  ["M9", 18.000, 83.000],
  ["M9", 26.000, 117.000],
  ["M9", 26.000, 121.000],
  ["M9", 26.000, 125.000],
  ["M9", 26.000, 129.000],
  ["M9", 26.000, 133.000],
  ["M9", 18.000, 117.000],
  ["M9", 18.000, 121.000],
  ["M9", 18.000, 125.000],
  ["M9", 18.000, 129.000],
  ["M9", 18.000, 133.000],
  ["M9", 82.000, 17.000],
  ["M9", 82.000, 21.000],
  ["M9", 82.000, 25.000],
  ["M9", 82.000, 29.000],
  ["M9", 82.000, 33.000],
  ["M9", 74.000, 17.000],
  ["M9", 74.000, 21.000],
  ["M9", 74.000, 25.000],
  ["M9", 74.000, 29.000],
  ["M9", 74.000, 33.000],
  ["M9", 82.000, 67.000],
  ["M9", 82.000, 71.000],
  ["M9", 82.000, 75.000],
  ["M9", 82.000, 79.000],
  ["M9", 82.000, 83.000],
  ["M9", 74.000, 67.000],
  ["M9", 74.000, 71.000],
  ["M9", 74.000, 75.000],
  ["M9", 74.000, 79.000],
  ["M9", 74.000, 83.000],
  ["M9", 82.000, 117.000],
  ["M9", 82.000, 121.000],
  ["M9", 82.000, 125.000],
  ["M9", 82.000, 129.000],
  ["M9", 82.000, 133.000],
  ["M9", 74.000, 117.000],
  ["M9", 74.000, 121.000],
  ["M9", 74.000, 125.000],
  ["M9", 74.000, 129.000],
  ["M9", 74.000, 133.000],
  ["M9", 130.000, 17.000],
  ["M9", 130.000, 21.000],
  ["M9", 130.000, 25.000],
  ["M9", 130.000, 29.000],
  ["M9", 130.000, 33.000],
  ["M9", 122.000, 17.000],
  ["M9", 122.000, 21.000],
  ["M9", 122.000, 25.000],
  ["M9", 122.000, 29.000],
  ["M9", 122.000, 33.000],
  ["M9", 130.000, 67.000],
  ["M9", 130.000, 71.000],
  ["M9", 130.000, 75.000],
  ["M9", 130.000, 79.000],
  ["M9", 130.000, 83.000],
  ["M9", 122.000, 67.000],
  ["M9", 122.000, 71.000],
  ["M9", 122.000, 75.000],
  ["M9", 122.000, 79.000],
  ["M9", 122.000, 83.000],
  ["M9", 130.000, 117.000],
  ["M9", 130.000, 121.000],
  ["M9", 130.000, 125.000],
  ["M9", 130.000, 129.000],
  ["M9", 130.000, 133.000],
  ["M9", 122.000, 117.000],
  ["M9", 122.000, 121.000],
  ["M9", 122.000, 125.000],
  ["M9", 122.000, 129.000],
  ["M9", 122.000, 133.000],
  ["M9", 178.000, 17.000],
  ["M9", 178.000, 21.000],
  ["M9", 178.000, 25.000],
  ["M9", 178.000, 29.000],
  ["M9", 178.000, 33.000],
  ["M9", 170.000, 17.000],
  ["M9", 170.000, 21.000],
  ["M9", 170.000, 25.000],
  ["M9", 170.000, 29.000],
  ["M9", 170.000, 33.000],
  ["M9", 178.000, 67.000],
  ["M9", 178.000, 71.000],
  ["M9", 178.000, 75.000],
  ["M9", 178.000, 79.000],
  ["M9", 178.000, 83.000],
  ["M9", 170.000, 67.000],
  ["M9", 170.000, 71.000],
  ["M9", 170.000, 75.000],
  ["M9", 170.000, 79.000],
  ["M9", 170.000, 83.000],
  ["M9", 178.000, 117.000],
  ["M9", 178.000, 121.000],
  ["M9", 178.000, 125.000],
  ["M9", 178.000, 129.000],
  ["M9", 178.000, 133.000],
  ["M9", 170.000, 117.000],
  ["M9", 170.000, 121.000],
  ["M9", 170.000, 125.000],
  ["M9", 170.000, 129.000],
  ["M9", 170.000, 133.000],
  ["M9", 226.000, 17.000],
  ["M9", 226.000, 21.000],
  ["M9", 226.000, 25.000],
  ["M9", 226.000, 29.000],
  ["M9", 226.000, 33.000],
  ["M9", 218.000, 17.000],
  ["M9", 218.000, 21.000],
  ["M9", 218.000, 25.000],
  ["M9", 218.000, 29.000],
  ["M9", 218.000, 33.000],
  ["M9", 226.000, 67.000],
  ["M9", 226.000, 71.000],
  ["M9", 226.000, 75.000],
  ["M9", 226.000, 79.000],
  ["M9", 226.000, 83.000],
  ["M9", 218.000, 67.000],
  ["M9", 218.000, 71.000],
  ["M9", 218.000, 75.000],
  ["M9", 218.000, 79.000],
  ["M9", 218.000, 83.000],
  ["M9", 226.000, 117.000],
  ["M9", 226.000, 121.000],
  ["M9", 226.000, 125.000],
  ["M9", 226.000, 129.000],
  ["M9", 226.000, 133.000],
  ["M9", 218.000, 117.000],
  ["M9", 218.000, 121.000],
  ["M9", 218.000, 125.000],
  ["M9", 218.000, 129.000],
  ["M9", 218.000, 133.000],
  ["M9", 282.000, 17.000],
  ["M9", 282.000, 21.000],
  ["M9", 282.000, 25.000],
  ["M9", 282.000, 29.000],
  ["M9", 282.000, 33.000],
  ["M9", 274.000, 17.000],
  ["M9", 274.000, 21.000],
  ["M9", 274.000, 25.000],
  ["M9", 274.000, 29.000],
  ["M9", 274.000, 33.000],
  ["M9", 282.000, 67.000],
  ["M9", 282.000, 71.000],
  ["M9", 282.000, 75.000],
  ["M9", 282.000, 79.000],
  ["M9", 282.000, 83.000],
  ["M9", 274.000, 67.000],
  ["M9", 274.000, 71.000],
  ["M9", 274.000, 75.000],
  ["M9", 274.000, 79.000],
  ["M9", 274.000, 83.000],
  ["M9", 282.000, 117.000],
  ["M9", 282.000, 121.000],
  ["M9", 282.000, 125.000],
  ["M9", 282.000, 129.000],
  ["M9", 282.000, 133.000],
  ["M9", 274.000, 117.000],
  ["M9", 274.000, 121.000],
  ["M9", 274.000, 125.000],
  ["M9", 274.000, 129.000],
  ["M9", 274.000, 133.000],
  ["M9", 330.000, 17.000],
  ["M9", 330.000, 21.000],
  ["M9", 330.000, 25.000],
  ["M9", 330.000, 29.000],
  ["M9", 330.000, 33.000],
  ["M9", 322.000, 17.000],
  ["M9", 322.000, 21.000],
  ["M9", 322.000, 25.000],
  ["M9", 322.000, 29.000],
  ["M9", 322.000, 33.000],
  ["M9", 330.000, 67.000],
  ["M9", 330.000, 71.000],
  ["M9", 330.000, 75.000],
  ["M9", 330.000, 79.000],
  ["M9", 330.000, 83.000],
  ["M9", 322.000, 67.000],
  ["M9", 322.000, 71.000],
  ["M9", 322.000, 75.000],
  ["M9", 322.000, 79.000],
  ["M9", 322.000, 83.000],
  ["M9", 330.000, 117.000],
  ["M9", 330.000, 121.000],
  ["M9", 330.000, 125.000],
  ["M9", 330.000, 129.000],
  ["M9", 330.000, 133.000],
  ["M9", 322.000, 117.000],
  ["M9", 322.000, 121.000],
  ["M9", 322.000, 125.000],
  ["M9", 322.000, 129.000],
  ["M9", 322.000, 133.000],
  ["M9", 378.000, 17.000],
  ["M9", 378.000, 21.000],
  ["M9", 378.000, 25.000],
  ["M9", 378.000, 29.000],
  ["M9", 378.000, 33.000],
  ["M9", 370.000, 17.000],
  ["M9", 370.000, 21.000],
  ["M9", 370.000, 25.000],
  ["M9", 370.000, 29.000],
  ["M9", 370.000, 33.000],
  ["M9", 378.000, 67.000],
  ["M9", 378.000, 71.000],
  ["M9", 378.000, 75.000],
  ["M9", 378.000, 79.000],
  ["M9", 378.000, 83.000],
  ["M9", 370.000, 67.000],
  ["M9", 370.000, 71.000],
  ["M9", 370.000, 75.000],
  ["M9", 370.000, 79.000],
  ["M9", 370.000, 83.000],
  ["M9", 378.000, 117.000],
  ["M9", 378.000, 121.000],
  ["M9", 378.000, 125.000],
  ["M9", 378.000, 129.000],
  ["M9", 378.000, 133.000],
  ["M9", 370.000, 117.000],
  ["M9", 370.000, 121.000],
  ["M9", 370.000, 125.000],
  ["M9", 370.000, 129.000],
  ["M9", 370.000, 133.000],
  ["M9", 426.000, 17.000],
  ["M9", 426.000, 21.000],
  ["M9", 426.000, 25.000],
  ["M9", 426.000, 29.000],
  ["M9", 426.000, 33.000],
  ["M9", 418.000, 17.000],
  ["M9", 418.000, 21.000],
  ["M9", 418.000, 25.000],
  ["M9", 418.000, 29.000],
  ["M9", 418.000, 33.000],
  ["M9", 426.000, 67.000],
  ["M9", 426.000, 71.000],
  ["M9", 426.000, 75.000],
  ["M9", 426.000, 79.000],
  ["M9", 426.000, 83.000],
  ["M9", 418.000, 67.000],
  ["M9", 418.000, 71.000],
  ["M9", 418.000, 75.000],
  ["M9", 418.000, 79.000],
  ["M9", 418.000, 83.000],
  ["M9", 426.000, 117.000],
  ["M9", 426.000, 121.000],
  ["M9", 426.000, 125.000],
  ["M9", 426.000, 129.000],
  ["M9", 426.000, 133.000],
  ["M9", 418.000, 117.000],
  ["M9", 418.000, 121.000],
  ["M9", 418.000, 125.000],
  ["M9", 418.000, 129.000],
  ["M9", 418.000, 133.000],
  ["M9", 482.000, 17.000],
  ["M9", 482.000, 21.000],
  ["M9", 482.000, 25.000],
  ["M9", 482.000, 29.000],
  ["M9", 482.000, 33.000],
  ["M9", 474.000, 17.000],
  ["M9", 474.000, 21.000],
  ["M9", 474.000, 25.000],
  ["M9", 474.000, 29.000],
  ["M9", 474.000, 33.000],
  ["M9", 482.000, 67.000],
  ["M9", 482.000, 71.000],
  ["M9", 482.000, 75.000],
  ["M9", 482.000, 79.000],
  ["M9", 482.000, 83.000],
  ["M9", 474.000, 67.000],
  ["M9", 474.000, 71.000],
  ["M9", 474.000, 75.000],
  ["M9", 474.000, 79.000],
  ["M9", 474.000, 83.000],
  ["M9", 482.000, 117.000],
  ["M9", 482.000, 121.000],
  ["M9", 482.000, 125.000],
  ["M9", 482.000, 129.000],
  ["M9", 482.000, 133.000],
  ["M9", 474.000, 117.000],
  ["M9", 474.000, 121.000],
  ["M9", 474.000, 125.000],
  ["M9", 474.000, 129.000],
  ["M9", 474.000, 133.000],
  ["M9", 530.000, 17.000],
  ["M9", 530.000, 21.000],
  ["M9", 530.000, 25.000],
  ["M9", 530.000, 29.000],
  ["M9", 530.000, 33.000],
  ["M9", 522.000, 17.000],
  ["M9", 522.000, 21.000],
  ["M9", 522.000, 25.000],
  ["M9", 522.000, 29.000],
  ["M9", 522.000, 33.000],
  ["M9", 530.000, 67.000],
  ["M9", 530.000, 71.000],
  ["M9", 530.000, 75.000],
  ["M9", 530.000, 79.000],
  ["M9", 530.000, 83.000],
  ["M9", 522.000, 67.000],
  ["M9", 522.000, 71.000],
  ["M9", 522.000, 75.000],
  ["M9", 522.000, 79.000],
  ["M9", 522.000, 83.000],
  ["M9", 530.000, 117.000],
  ["M9", 530.000, 121.000],
  ["M9", 530.000, 125.000],
  ["M9", 530.000, 129.000],
  ["M9", 530.000, 133.000],
  ["M9", 522.000, 117.000],
  ["M9", 522.000, 121.000],
  ["M9", 522.000, 125.000],
  ["M9", 522.000, 129.000],
  ["M9", 522.000, 133.000],
  ["M9", 578.000, 17.000],
  ["M9", 578.000, 21.000],
  ["M9", 578.000, 25.000],
  ["M9", 578.000, 29.000],
  ["M9", 578.000, 33.000],
  ["M9", 570.000, 17.000],
  ["M9", 570.000, 21.000],
  ["M9", 570.000, 25.000],
  ["M9", 570.000, 29.000],
  ["M9", 570.000, 33.000],
  ["M9", 578.000, 67.000],
  ["M9", 578.000, 71.000],
  ["M9", 578.000, 75.000],
  ["M9", 578.000, 79.000],
  ["M9", 578.000, 83.000],
  ["M9", 570.000, 67.000],
  ["M9", 570.000, 71.000],
  ["M9", 570.000, 75.000],
  ["M9", 570.000, 79.000],
  ["M9", 570.000, 83.000],
  ["M9", 578.000, 117.000],
  ["M9", 578.000, 121.000],
  ["M9", 578.000, 125.000],
  ["M9", 578.000, 129.000],
  ["M9", 578.000, 133.000],
  ["M9", 570.000, 117.000],
  ["M9", 570.000, 121.000],
  ["M9", 570.000, 125.000],
  ["M9", 570.000, 129.000],
  ["M9", 570.000, 133.000],
  ["M9", 626.000, 17.000],
  ["M9", 626.000, 21.000],
  ["M9", 626.000, 25.000],
  ["M9", 626.000, 29.000],
  ["M9", 626.000, 33.000],
  ["M9", 618.000, 17.000],
  ["M9", 618.000, 21.000],
  ["M9", 618.000, 25.000],
  ["M9", 618.000, 29.000],
  ["M9", 618.000, 33.000],
  ["M9", 626.000, 67.000],
  ["M9", 626.000, 71.000],
  ["M9", 626.000, 75.000],
  ["M9", 626.000, 79.000],
  ["M9", 626.000, 83.000],
  ["M9", 618.000, 67.000],
  ["M9", 618.000, 71.000],
  ["M9", 618.000, 75.000],
  ["M9", 618.000, 79.000],
  ["M9", 618.000, 83.000],
  ["M9", 626.000, 117.000],
  ["M9", 626.000, 121.000],
  ["M9", 626.000, 125.000],
  ["M9", 626.000, 129.000],
  ["M9", 626.000, 133.000],
  ["M9", 618.000, 117.000],
  ["M9", 618.000, 121.000],
  ["M9", 618.000, 125.000],
  ["M9", 618.000, 129.000],
  ["M9", 618.000, 133.000],
  ["M9", 682.000, 17.000],
  ["M9", 682.000, 21.000],
  ["M9", 682.000, 25.000],
  ["M9", 682.000, 29.000],
  ["M9", 682.000, 33.000],
  ["M9", 674.000, 17.000],
  ["M9", 674.000, 21.000],
  ["M9", 674.000, 25.000],
  ["M9", 674.000, 29.000],
  ["M9", 674.000, 33.000],
  ["M9", 682.000, 67.000],
  ["M9", 682.000, 71.000],
  ["M9", 682.000, 75.000],
  ["M9", 682.000, 79.000],
  ["M9", 682.000, 83.000],
  ["M9", 674.000, 67.000],
  ["M9", 674.000, 71.000],
  ["M9", 674.000, 75.000],
  ["M9", 674.000, 79.000],
  ["M9", 674.000, 83.000],
  ["M9", 682.000, 117.000],
  ["M9", 682.000, 121.000],
  ["M9", 682.000, 125.000],
  ["M9", 682.000, 129.000],
  ["M9", 682.000, 133.000],
  ["M9", 674.000, 117.000],
  ["M9", 674.000, 121.000],
  ["M9", 674.000, 125.000],
  ["M9", 674.000, 129.000],
  ["M9", 674.000, 133.000],
  ["M9", 730.000, 17.000],
  ["M9", 730.000, 21.000],
  ["M9", 730.000, 25.000],
  ["M9", 730.000, 29.000],
  ["M9", 730.000, 33.000],
  ["M9", 722.000, 17.000],
  ["M9", 722.000, 21.000],
  ["M9", 722.000, 25.000],
  ["M9", 722.000, 29.000],
  ["M9", 722.000, 33.000],
  ["M9", 730.000, 67.000],
  ["M9", 730.000, 71.000],
  ["M9", 730.000, 75.000],
  ["M9", 730.000, 79.000],
  ["M9", 730.000, 83.000],
  ["M9", 722.000, 67.000],
  ["M9", 722.000, 71.000],
  ["M9", 722.000, 75.000],
  ["M9", 722.000, 79.000],
  ["M9", 722.000, 83.000],
  ["M9", 730.000, 117.000],
  ["M9", 730.000, 121.000],
  ["M9", 730.000, 125.000],
  ["M9", 730.000, 129.000],
  ["M9", 730.000, 133.000],
  ["M9", 722.000, 117.000],
  ["M9", 722.000, 121.000],
  ["M9", 722.000, 125.000],
  ["M9", 722.000, 129.000],
  ["M9", 722.000, 133.000],
  ["M9", 778.000, 17.000],
  ["M9", 778.000, 21.000],
  ["M9", 778.000, 25.000],
  ["M9", 778.000, 29.000],
  ["M9", 778.000, 33.000],
  ["M9", 770.000, 17.000],
  ["M9", 770.000, 21.000],
  ["M9", 770.000, 25.000],
  ["M9", 770.000, 29.000],
  ["M9", 770.000, 33.000],
  ["M9", 778.000, 67.000],
  ["M9", 778.000, 71.000],
  ["M9", 778.000, 75.000],
  ["M9", 778.000, 79.000],
  ["M9", 778.000, 83.000],
  ["M9", 770.000, 67.000],
  ["M9", 770.000, 71.000],
  ["M9", 770.000, 75.000],
  ["M9", 770.000, 79.000],
  ["M9", 770.000, 83.000],
  ["M9", 778.000, 117.000],
  ["M9", 778.000, 121.000],
  ["M9", 778.000, 125.000],
  ["M9", 778.000, 129.000],
  ["M9", 778.000, 133.000],
  ["M9", 770.000, 117.000],
  ["M9", 770.000, 121.000],
  ["M9", 770.000, 125.000],
  ["M9", 770.000, 129.000],
  ["M9", 770.000, 133.000],
  ["M9", 826.000, 17.000],
  ["M9", 826.000, 21.000],
  ["M9", 826.000, 25.000],
  ["M9", 826.000, 29.000],
  ["M9", 826.000, 33.000],
  ["M9", 818.000, 17.000],
  ["M9", 818.000, 21.000],
  ["M9", 818.000, 25.000],
  ["M9", 818.000, 29.000],
  ["M9", 818.000, 33.000],
  ["M9", 826.000, 67.000],
  ["M9", 826.000, 71.000],
  ["M9", 826.000, 75.000],
  ["M9", 826.000, 79.000],
  ["M9", 826.000, 83.000],
  ["M9", 818.000, 67.000],
  ["M9", 818.000, 71.000],
  ["M9", 818.000, 75.000],
  ["M9", 818.000, 79.000],
  ["M9", 818.000, 83.000],
  ["M9", 826.000, 117.000],
  ["M9", 826.000, 121.000],
  ["M9", 826.000, 125.000],
  ["M9", 826.000, 129.000],
  ["M9", 826.000, 133.000],
  ["M9", 818.000, 117.000],
  ["M9", 818.000, 121.000],
  ["M9", 818.000, 125.000],
  ["M9", 818.000, 129.000],
  ["M9", 818.000, 133.000],
  ["M9", 882.000, 17.000],
  ["M9", 882.000, 21.000],
  ["M9", 882.000, 25.000],
  ["M9", 882.000, 29.000],
  ["M9", 882.000, 33.000],
  ["M9", 874.000, 17.000],
  ["M9", 874.000, 21.000],
  ["M9", 874.000, 25.000],
  ["M9", 874.000, 29.000],
  ["M9", 874.000, 33.000],
  ["M9", 882.000, 67.000],
  ["M9", 882.000, 71.000],
  ["M9", 882.000, 75.000],
  ["M9", 882.000, 79.000],
  ["M9", 882.000, 83.000],
  ["M9", 874.000, 67.000],
  ["M9", 874.000, 71.000],
  ["M9", 874.000, 75.000],
  ["M9", 874.000, 79.000],
  ["M9", 874.000, 83.000],
  ["M9", 882.000, 117.000],
  ["M9", 882.000, 121.000],
  ["M9", 882.000, 125.000],
  ["M9", 882.000, 129.000],
  ["M9", 882.000, 133.000],
  ["M9", 874.000, 117.000],
  ["M9", 874.000, 121.000],
  ["M9", 874.000, 125.000],
  ["M9", 874.000, 129.000],
  ["M9", 874.000, 133.000],
  ["M9", 930.000, 17.000],
  ["M9", 930.000, 21.000],
  ["M9", 930.000, 25.000],
  ["M9", 930.000, 29.000],
  ["M9", 930.000, 33.000],
  ["M9", 922.000, 17.000],
  ["M9", 922.000, 21.000],
  ["M9", 922.000, 25.000],
  ["M9", 922.000, 29.000],
  ["M9", 922.000, 33.000],
  ["M9", 930.000, 67.000],
  ["M9", 930.000, 71.000],
  ["M9", 930.000, 75.000],
  ["M9", 930.000, 79.000],
  ["M9", 930.000, 83.000],
  ["M9", 922.000, 67.000],
  ["M9", 922.000, 71.000],
  ["M9", 922.000, 75.000],
  ["M9", 922.000, 79.000],
  ["M9", 922.000, 83.000],
  ["M9", 930.000, 117.000],
  ["M9", 930.000, 121.000],
  ["M9", 930.000, 125.000],
  ["M9", 930.000, 129.000],
  ["M9", 930.000, 133.000],
  ["M9", 922.000, 117.000],
  ["M9", 922.000, 121.000],
  ["M9", 922.000, 125.000],
  ["M9", 922.000, 129.000],
  ["M9", 922.000, 133.000],
  ["M9", 978.000, 17.000],
  ["M9", 978.000, 21.000],
  ["M9", 978.000, 25.000],
  ["M9", 978.000, 29.000],
  ["M9", 978.000, 33.000],
  ["M9", 970.000, 17.000],
  ["M9", 970.000, 21.000],
  ["M9", 970.000, 25.000],
  ["M9", 970.000, 29.000],
  ["M9", 970.000, 33.000],
  ["M9", 978.000, 67.000],
  ["M9", 978.000, 71.000],
  ["M9", 978.000, 75.000],
  ["M9", 978.000, 79.000],
  ["M9", 978.000, 83.000],
  ["M9", 970.000, 67.000],
  ["M9", 970.000, 71.000],
  ["M9", 970.000, 75.000],
  ["M9", 970.000, 79.000],
  ["M9", 970.000, 83.000],
  ["M9", 978.000, 117.000],
  ["M9", 978.000, 121.000],
  ["M9", 978.000, 125.000],
  ["M9", 978.000, 129.000],
  ["M9", 978.000, 133.000],
  ["M9", 970.000, 117.000],
  ["M9", 970.000, 121.000],
  ["M9", 970.000, 125.000],
  ["M9", 970.000, 129.000],
  ["M9", 970.000, 133.000],
  ["M9", 1026.000, 17.000],
  ["M9", 1026.000, 21.000],
  ["M9", 1026.000, 25.000],
  ["M9", 1026.000, 29.000],
  ["M9", 1026.000, 33.000],
  ["M9", 1018.000, 17.000],
  ["M9", 1018.000, 21.000],
  ["M9", 1018.000, 25.000],
  ["M9", 1018.000, 29.000],
  ["M9", 1018.000, 33.000],
  ["M9", 1026.000, 67.000],
  ["M9", 1026.000, 71.000],
  ["M9", 1026.000, 75.000],
  ["M9", 1026.000, 79.000],
  ["M9", 1026.000, 83.000],
  ["M9", 1018.000, 67.000],
  ["M9", 1018.000, 71.000],
  ["M9", 1018.000, 75.000],
  ["M9", 1018.000, 79.000],
  ["M9", 1018.000, 83.000],
  ["M9", 1026.000, 117.000],
  ["M9", 1026.000, 121.000],
  ["M9", 1026.000, 125.000],
  ["M9", 1026.000, 129.000],
  ["M9", 1026.000, 133.000],
  ["M9", 1018.000, 117.000],
  ["M9", 1018.000, 121.000],
  ["M9", 1018.000, 125.000],
  ["M9", 1018.000, 129.000],
  ["M9", 1018.000, 133.000],
  ["M9", 1082.000, 17.000],
  ["M9", 1082.000, 21.000],
  ["M9", 1082.000, 25.000],
  ["M9", 1082.000, 29.000],
  ["M9", 1082.000, 33.000],
  ["M9", 1074.000, 17.000],
  ["M9", 1074.000, 21.000],
  ["M9", 1074.000, 25.000],
  ["M9", 1074.000, 29.000],
  ["M9", 1074.000, 33.000],
  ["M9", 1082.000, 67.000],
  ["M9", 1082.000, 71.000],
  ["M9", 1082.000, 75.000],
  ["M9", 1082.000, 79.000],
  ["M9", 1082.000, 83.000],
  ["M9", 1074.000, 67.000],
  ["M9", 1074.000, 71.000],
  ["M9", 1074.000, 75.000],
  ["M9", 1074.000, 79.000],
  ["M9", 1074.000, 83.000],
  ["M9", 1082.000, 117.000],
  ["M9", 1082.000, 121.000],
  ["M9", 1082.000, 125.000],
  ["M9", 1082.000, 129.000],
  ["M9", 1082.000, 133.000],
  ["M9", 1074.000, 117.000],
  ["M9", 1074.000, 121.000],
  ["M9", 1074.000, 125.000],
  ["M9", 1074.000, 129.000],
  ["M9", 1074.000, 133.000]
]
sources.VSS = [
  ["M9", 54.000, 42.000],
  ["M9", 54.000, 46.000],
  ["M9", 54.000, 50.000],
  ["M9", 54.000, 54.000],
  ["M9", 54.000, 58.000],
  ["M9", 46.000, 42.000],
  ["M9", 46.000, 46.000],
  ["M9", 46.000, 50.000],
  ["M9", 46.000, 54.000],
  ["M9", 46.000, 58.000],
  ["M9", 54.000, 92.000],
  ["M9", 54.000, 96.000],
  ["M9", 54.000, 100.000],
  ["M9", 54.000, 104.000],
  ["M9", 54.000, 108.000],
  ["M9", 46.000, 92.000],
  ["M9", 46.000, 96.000],
  ["M9", 46.000, 100.000],
  ["M9", 46.000, 104.000],
  ["M9", 46.000, 108.000],
  ["M9", 54.000, 142.000],
  ["M9", 54.000, 146.000],
  ["M9", 54.000, 150.000],
  ["M9", 54.000, 154.000],
  ["M9", 54.000, 158.000],
  ["M9", 46.000, 142.000],
  ["M9", 46.000, 146.000],
  ["M9", 46.000, 150.000],
  ["M9", 46.000, 154.000],
  ["M9", 46.000, 158.000],
  ["M9", 102.000, 42.000],
  ["M9", 102.000, 46.000],
  ["M9", 102.000, 50.000],
  ["M9", 102.000, 54.000],
  ["M9", 102.000, 58.000],
  ["M9", 94.000, 42.000],
  ["M9", 94.000, 46.000],
  ["M9", 94.000, 50.000],
  ["M9", 94.000, 54.000],
  ["M9", 94.000, 58.000],
  ["M9", 102.000, 92.000],
  ["M9", 102.000, 96.000],
  ["M9", 102.000, 100.000],
  ["M9", 102.000, 104.000],
  ["M9", 102.000, 108.000],
  ["M9", 94.000, 92.000],
  ["M9", 94.000, 96.000],
  ["M9", 94.000, 100.000],
  ["M9", 94.000, 104.000],
  ["M9", 94.000, 108.000],
  ["M9", 102.000, 142.000],
  ["M9", 102.000, 146.000],
  ["M9", 102.000, 150.000],
  ["M9", 102.000, 154.000],
  ["M9", 102.000, 158.000],
  ["M9", 94.000, 142.000],
  ["M9", 94.000, 146.000],
  ["M9", 94.000, 150.000],
  ["M9", 94.000, 154.000],
  ["M9", 94.000, 158.000],
  ["M9", 157.600, 42.000],
  ["M9", 157.600, 46.000],
  ["M9", 157.600, 50.000],
  ["M9", 157.600, 54.000],
  ["M9", 157.600, 58.000],
  ["M9", 150.000, 42.000],
  ["M9", 150.000, 46.000],
  ["M9", 150.000, 50.000],
  ["M9", 150.000, 54.000],
  ["M9", 150.000, 58.000],
  ["M9", 142.400, 42.000],
  ["M9", 142.400, 46.000],
  ["M9", 142.400, 50.000],
  ["M9", 142.400, 54.000],
  ["M9", 142.400, 58.000],
  ["M9", 157.600, 92.000],
  ["M9", 157.600, 96.000],
  ["M9", 157.600, 100.000],
  ["M9", 157.600, 104.000],
  ["M9", 157.600, 108.000],
  ["M9", 150.000, 92.000],
  ["M9", 150.000, 96.000],
  ["M9", 150.000, 100.000],
  ["M9", 150.000, 104.000],
  ["M9", 150.000, 108.000],
  ["M9", 142.400, 92.000],
  ["M9", 142.400, 96.000],
  ["M9", 142.400, 100.000],
  ["M9", 142.400, 104.000],
  ["M9", 142.400, 108.000],
  ["M9", 157.600, 142.000],
  ["M9", 157.600, 146.000],
  ["M9", 157.600, 150.000],
  ["M9", 157.600, 154.000],
  ["M9", 157.600, 158.000],
  ["M9", 150.000, 142.000],
  ["M9", 150.000, 146.000],
  ["M9", 150.000, 150.000],
  ["M9", 150.000, 154.000],
  ["M9", 150.000, 158.000],
  ["M9", 142.400, 142.000],
  ["M9", 142.400, 146.000],
  ["M9", 142.400, 150.000],
  ["M9", 142.400, 154.000],
  ["M9", 142.400, 158.000],
  ["M9", 206.000, 42.000],
  ["M9", 206.000, 46.000],
  ["M9", 206.000, 50.000],
  ["M9", 206.000, 54.000],
  ["M9", 206.000, 58.000],
  ["M9", 198.000, 42.000],
  ["M9", 198.000, 46.000],
  ["M9", 198.000, 50.000],
  ["M9", 198.000, 54.000],
  ["M9", 198.000, 58.000],
  ["M9", 206.000, 92.000],
  ["M9", 206.000, 96.000],
  ["M9", 206.000, 100.000],
  ["M9", 206.000, 104.000],
  ["M9", 206.000, 108.000],
  ["M9", 198.000, 92.000],
  ["M9", 198.000, 96.000],
  ["M9", 198.000, 100.000],
  ["M9", 198.000, 104.000],
  ["M9", 198.000, 108.000],
  ["M9", 206.000, 142.000],
  ["M9", 206.000, 146.000],
  ["M9", 206.000, 150.000],
  ["M9", 206.000, 154.000],
  ["M9", 206.000, 158.000],
  ["M9", 198.000, 142.000],
  ["M9", 198.000, 146.000],
  ["M9", 198.000, 150.000],
  ["M9", 198.000, 154.000],
  ["M9", 198.000, 158.000],
  ["M9", 254.000, 42.000],
  ["M9", 254.000, 46.000],
  ["M9", 254.000, 50.000],
  ["M9", 254.000, 54.000],
  ["M9", 254.000, 58.000],
  ["M9", 246.000, 42.000],
  ["M9", 246.000, 46.000],
  ["M9", 246.000, 50.000],
  ["M9", 246.000, 54.000],
  ["M9", 246.000, 58.000],
  ["M9", 254.000, 92.000],
  ["M9", 254.000, 96.000],
  ["M9", 254.000, 100.000],
  ["M9", 254.000, 104.000],
  ["M9", 254.000, 108.000],
  ["M9", 246.000, 92.000],
  ["M9", 246.000, 96.000],
  ["M9", 246.000, 100.000],
  ["M9", 246.000, 104.000],
  ["M9", 246.000, 108.000],
  ["M9", 254.000, 142.000],
  ["M9", 254.000, 146.000],
  ["M9", 254.000, 150.000],
  ["M9", 254.000, 154.000],
  ["M9", 254.000, 158.000],
  ["M9", 246.000, 142.000],
  ["M9", 246.000, 146.000],
  ["M9", 246.000, 150.000],
  ["M9", 246.000, 154.000],
  ["M9", 246.000, 158.000],
  ["M9", 302.000, 42.000],
  ["M9", 302.000, 46.000],
  ["M9", 302.000, 50.000],
  ["M9", 302.000, 54.000],
  ["M9", 302.000, 58.000],
  ["M9", 294.000, 42.000],
  ["M9", 294.000, 46.000],
  ["M9", 294.000, 50.000],
  ["M9", 294.000, 54.000],
  ["M9", 294.000, 58.000],
  ["M9", 302.000, 92.000],
  ["M9", 302.000, 96.000],
  ["M9", 302.000, 100.000],
  ["M9", 302.000, 104.000],
  ["M9", 302.000, 108.000],
  ["M9", 294.000, 92.000],
  ["M9", 294.000, 96.000],
  ["M9", 294.000, 100.000],
  ["M9", 294.000, 104.000],
  ["M9", 294.000, 108.000],
  ["M9", 302.000, 142.000],
  ["M9", 302.000, 146.000],
  ["M9", 302.000, 150.000],
  ["M9", 302.000, 154.000],
  ["M9", 302.000, 158.000],
  ["M9", 294.000, 142.000],
  ["M9", 294.000, 146.000],
  ["M9", 294.000, 150.000],
  ["M9", 294.000, 154.000],
  ["M9", 294.000, 158.000],
  ["M9", 357.600, 42.000],
  ["M9", 357.600, 46.000],
  ["M9", 357.600, 50.000],
  ["M9", 357.600, 54.000],
  ["M9", 357.600, 58.000],
  ["M9", 350.000, 42.000],
  ["M9", 350.000, 46.000],
  ["M9", 350.000, 50.000],
  ["M9", 350.000, 54.000],
  ["M9", 350.000, 58.000],
  ["M9", 342.400, 42.000],
  ["M9", 342.400, 46.000],
  ["M9", 342.400, 50.000],
  ["M9", 342.400, 54.000],
  ["M9", 342.400, 58.000],
  ["M9", 357.600, 92.000],
  ["M9", 357.600, 96.000],
  ["M9", 357.600, 100.000],
  ["M9", 357.600, 104.000],
  ["M9", 357.600, 108.000],
  ["M9", 350.000, 92.000],
  ["M9", 350.000, 96.000],
  ["M9", 350.000, 100.000],
  ["M9", 350.000, 104.000],
  ["M9", 350.000, 108.000],
  ["M9", 342.400, 92.000],
  ["M9", 342.400, 96.000],
  ["M9", 342.400, 100.000],
  ["M9", 342.400, 104.000],
  ["M9", 342.400, 108.000],
  ["M9", 357.600, 142.000],
  ["M9", 357.600, 146.000],
  ["M9", 357.600, 150.000],
  ["M9", 357.600, 154.000],
  ["M9", 357.600, 158.000],
  ["M9", 350.000, 142.000],
  ["M9", 350.000, 146.000],
  ["M9", 350.000, 150.000],
  ["M9", 350.000, 154.000],
  ["M9", 350.000, 158.000],
  ["M9", 342.400, 142.000],
  ["M9", 342.400, 146.000],
  ["M9", 342.400, 150.000],
  ["M9", 342.400, 154.000],
  ["M9", 342.400, 158.000],
  ["M9", 406.000, 42.000],
  ["M9", 406.000, 46.000],
  ["M9", 406.000, 50.000],
  ["M9", 406.000, 54.000],
  ["M9", 406.000, 58.000],
  ["M9", 398.000, 42.000],
  ["M9", 398.000, 46.000],
  ["M9", 398.000, 50.000],
  ["M9", 398.000, 54.000],
  ["M9", 398.000, 58.000],
  ["M9", 406.000, 92.000],
  ["M9", 406.000, 96.000],
  ["M9", 406.000, 100.000],
  ["M9", 406.000, 104.000],
  ["M9", 406.000, 108.000],
  ["M9", 398.000, 92.000],
  ["M9", 398.000, 96.000],
  ["M9", 398.000, 100.000],
  ["M9", 398.000, 104.000],
  ["M9", 398.000, 108.000],
  ["M9", 406.000, 142.000],
  ["M9", 406.000, 146.000],
  ["M9", 406.000, 150.000],
  ["M9", 406.000, 154.000],
  ["M9", 406.000, 158.000],
  ["M9", 398.000, 142.000],
  ["M9", 398.000, 146.000],
  ["M9", 398.000, 150.000],
  ["M9", 398.000, 154.000],
  ["M9", 398.000, 158.000],
  ["M9", 454.000, 42.000],
  ["M9", 454.000, 46.000],
  ["M9", 454.000, 50.000],
  ["M9", 454.000, 54.000],
  ["M9", 454.000, 58.000],
  ["M9", 446.000, 42.000],
  ["M9", 446.000, 46.000],
  ["M9", 446.000, 50.000],
  ["M9", 446.000, 54.000],
  ["M9", 446.000, 58.000],
  ["M9", 454.000, 92.000],
  ["M9", 454.000, 96.000],
  ["M9", 454.000, 100.000],
  ["M9", 454.000, 104.000],
  ["M9", 454.000, 108.000],
  ["M9", 446.000, 92.000],
  ["M9", 446.000, 96.000],
  ["M9", 446.000, 100.000],
  ["M9", 446.000, 104.000],
  ["M9", 446.000, 108.000],
  ["M9", 454.000, 142.000],
  ["M9", 454.000, 146.000],
  ["M9", 454.000, 150.000],
  ["M9", 454.000, 154.000],
  ["M9", 454.000, 158.000],
  ["M9", 446.000, 142.000],
  ["M9", 446.000, 146.000],
  ["M9", 446.000, 150.000],
  ["M9", 446.000, 154.000],
  ["M9", 446.000, 158.000],
  ["M9", 502.000, 42.000],
  ["M9", 502.000, 46.000],
  ["M9", 502.000, 50.000],
  ["M9", 502.000, 54.000],
  ["M9", 502.000, 58.000],
  ["M9", 494.000, 42.000],
  ["M9", 494.000, 46.000],
  ["M9", 494.000, 50.000],
  ["M9", 494.000, 54.000],
  ["M9", 494.000, 58.000],
  ["M9", 502.000, 92.000],
  ["M9", 502.000, 96.000],
  ["M9", 502.000, 100.000],
  ["M9", 502.000, 104.000],
  ["M9", 502.000, 108.000],
  ["M9", 494.000, 92.000],
  ["M9", 494.000, 96.000],
  ["M9", 494.000, 100.000],
  ["M9", 494.000, 104.000],
  ["M9", 494.000, 108.000],
  ["M9", 502.000, 142.000],
  ["M9", 502.000, 146.000],
  ["M9", 502.000, 150.000],
  ["M9", 502.000, 154.000],
  ["M9", 502.000, 158.000],
  ["M9", 494.000, 142.000],
  ["M9", 494.000, 146.000],
  ["M9", 494.000, 150.000],
  ["M9", 494.000, 154.000],
  ["M9", 494.000, 158.000],
  ["M9", 557.600, 42.000],
  ["M9", 557.600, 46.000],
  ["M9", 557.600, 50.000],
  ["M9", 557.600, 54.000],
  ["M9", 557.600, 58.000],
  ["M9", 550.000, 42.000],
  ["M9", 550.000, 46.000],
  ["M9", 550.000, 50.000],
  ["M9", 550.000, 54.000],
  ["M9", 550.000, 58.000],
  ["M9", 542.400, 42.000],
  ["M9", 542.400, 46.000],
  ["M9", 542.400, 50.000],
  ["M9", 542.400, 54.000],
  ["M9", 542.400, 58.000],
  ["M9", 557.600, 92.000],
  ["M9", 557.600, 96.000],
  ["M9", 557.600, 100.000],
  ["M9", 557.600, 104.000],
  ["M9", 557.600, 108.000],
  ["M9", 550.000, 92.000],
  ["M9", 550.000, 96.000],
  ["M9", 550.000, 100.000],
  ["M9", 550.000, 104.000],
  ["M9", 550.000, 108.000],
  ["M9", 542.400, 92.000],
  ["M9", 542.400, 96.000],
  ["M9", 542.400, 100.000],
  ["M9", 542.400, 104.000],
  ["M9", 542.400, 108.000],
  ["M9", 557.600, 142.000],
  ["M9", 557.600, 146.000],
  ["M9", 557.600, 150.000],
  ["M9", 557.600, 154.000],
  ["M9", 557.600, 158.000],
  ["M9", 550.000, 142.000],
  ["M9", 550.000, 146.000],
  ["M9", 550.000, 150.000],
  ["M9", 550.000, 154.000],
  ["M9", 550.000, 158.000],
  ["M9", 542.400, 142.000],
  ["M9", 542.400, 146.000],
  ["M9", 542.400, 150.000],
  ["M9", 542.400, 154.000],
  ["M9", 542.400, 158.000],
  ["M9", 606.000, 42.000],
  ["M9", 606.000, 46.000],
  ["M9", 606.000, 50.000],
  ["M9", 606.000, 54.000],
  ["M9", 606.000, 58.000],
  ["M9", 598.000, 42.000],
  ["M9", 598.000, 46.000],
  ["M9", 598.000, 50.000],
  ["M9", 598.000, 54.000],
  ["M9", 598.000, 58.000],
  ["M9", 606.000, 92.000],
  ["M9", 606.000, 96.000],
  ["M9", 606.000, 100.000],
  ["M9", 606.000, 104.000],
  ["M9", 606.000, 108.000],
  ["M9", 598.000, 92.000],
  ["M9", 598.000, 96.000],
  ["M9", 598.000, 100.000],
  ["M9", 598.000, 104.000],
  ["M9", 598.000, 108.000],
  ["M9", 606.000, 142.000],
  ["M9", 606.000, 146.000],
  ["M9", 606.000, 150.000],
  ["M9", 606.000, 154.000],
  ["M9", 606.000, 158.000],
  ["M9", 598.000, 142.000],
  ["M9", 598.000, 146.000],
  ["M9", 598.000, 150.000],
  ["M9", 598.000, 154.000],
  ["M9", 598.000, 158.000],
  ["M9", 654.000, 42.000],
  ["M9", 654.000, 46.000],
  ["M9", 654.000, 50.000],
  ["M9", 654.000, 54.000],
  ["M9", 654.000, 58.000],
  ["M9", 646.000, 42.000],
  ["M9", 646.000, 46.000],
  ["M9", 646.000, 50.000],
  ["M9", 646.000, 54.000],
  ["M9", 646.000, 58.000],
  ["M9", 654.000, 92.000],
  ["M9", 654.000, 96.000],
  ["M9", 654.000, 100.000],
  ["M9", 654.000, 104.000],
  ["M9", 654.000, 108.000],
  ["M9", 646.000, 92.000],
  ["M9", 646.000, 96.000],
  ["M9", 646.000, 100.000],
  ["M9", 646.000, 104.000],
  ["M9", 646.000, 108.000],
  ["M9", 654.000, 142.000],
  ["M9", 654.000, 146.000],
  ["M9", 654.000, 150.000],
  ["M9", 654.000, 154.000],
  ["M9", 654.000, 158.000],
  ["M9", 646.000, 142.000],
  ["M9", 646.000, 146.000],
  ["M9", 646.000, 150.000],
  ["M9", 646.000, 154.000],
  ["M9", 646.000, 158.000],
  ["M9", 702.000, 42.000],
  ["M9", 702.000, 46.000],
  ["M9", 702.000, 50.000],
  ["M9", 702.000, 54.000],
  ["M9", 702.000, 58.000],
  ["M9", 694.000, 42.000],
  ["M9", 694.000, 46.000],
  ["M9", 694.000, 50.000],
  ["M9", 694.000, 54.000],
  ["M9", 694.000, 58.000],
  ["M9", 702.000, 92.000],
  ["M9", 702.000, 96.000],
  ["M9", 702.000, 100.000],
  ["M9", 702.000, 104.000],
  ["M9", 702.000, 108.000],
  ["M9", 694.000, 92.000],
  ["M9", 694.000, 96.000],
  ["M9", 694.000, 100.000],
  ["M9", 694.000, 104.000],
  ["M9", 694.000, 108.000],
  ["M9", 702.000, 142.000],
  ["M9", 702.000, 146.000],
  ["M9", 702.000, 150.000],
  ["M9", 702.000, 154.000],
  ["M9", 702.000, 158.000],
  ["M9", 694.000, 142.000],
  ["M9", 694.000, 146.000],
  ["M9", 694.000, 150.000],
  ["M9", 694.000, 154.000],
  ["M9", 694.000, 158.000],
  ["M9", 757.600, 42.000],
  ["M9", 757.600, 46.000],
  ["M9", 757.600, 50.000],
  ["M9", 757.600, 54.000],
  ["M9", 757.600, 58.000],
  ["M9", 750.000, 42.000],
  ["M9", 750.000, 46.000],
  ["M9", 750.000, 50.000],
  ["M9", 750.000, 54.000],
  ["M9", 750.000, 58.000],
  ["M9", 742.400, 42.000],
  ["M9", 742.400, 46.000],
  ["M9", 742.400, 50.000],
  ["M9", 742.400, 54.000],
  ["M9", 742.400, 58.000],
  ["M9", 757.600, 92.000],
  ["M9", 757.600, 96.000],
  ["M9", 757.600, 100.000],
  ["M9", 757.600, 104.000],
  ["M9", 757.600, 108.000],
  ["M9", 750.000, 92.000],
  ["M9", 750.000, 96.000],
  ["M9", 750.000, 100.000],
  ["M9", 750.000, 104.000],
  ["M9", 750.000, 108.000],
  ["M9", 742.400, 92.000],
  ["M9", 742.400, 96.000],
  ["M9", 742.400, 100.000],
  ["M9", 742.400, 104.000],
  ["M9", 742.400, 108.000],
  ["M9", 757.600, 142.000],
  ["M9", 757.600, 146.000],
  ["M9", 757.600, 150.000],
  ["M9", 757.600, 154.000],
  ["M9", 757.600, 158.000],
  ["M9", 750.000, 142.000],
  ["M9", 750.000, 146.000],
  ["M9", 750.000, 150.000],
  ["M9", 750.000, 154.000],
  ["M9", 750.000, 158.000],
  ["M9", 742.400, 142.000],
  ["M9", 742.400, 146.000],
  ["M9", 742.400, 150.000],
  ["M9", 742.400, 154.000],
  ["M9", 742.400, 158.000],
  ["M9", 806.000, 42.000],
  ["M9", 806.000, 46.000],
  ["M9", 806.000, 50.000],
  ["M9", 806.000, 54.000],
  ["M9", 806.000, 58.000],
  ["M9", 798.000, 42.000],
  ["M9", 798.000, 46.000],
  ["M9", 798.000, 50.000],
  ["M9", 798.000, 54.000],
  ["M9", 798.000, 58.000],
  ["M9", 806.000, 92.000],
  ["M9", 806.000, 96.000],
  ["M9", 806.000, 100.000],
  ["M9", 806.000, 104.000],
  ["M9", 806.000, 108.000],
  ["M9", 798.000, 92.000],
  ["M9", 798.000, 96.000],
  ["M9", 798.000, 100.000],
  ["M9", 798.000, 104.000],
  ["M9", 798.000, 108.000],
  ["M9", 806.000, 142.000],
  ["M9", 806.000, 146.000],
  ["M9", 806.000, 150.000],
  ["M9", 806.000, 154.000],
  ["M9", 806.000, 158.000],
  ["M9", 798.000, 142.000],
  ["M9", 798.000, 146.000],
  ["M9", 798.000, 150.000],
  ["M9", 798.000, 154.000],
  ["M9", 798.000, 158.000],
  ["M9", 854.000, 42.000],
  ["M9", 854.000, 46.000],
  ["M9", 854.000, 50.000],
  ["M9", 854.000, 54.000],
  ["M9", 854.000, 58.000],
  ["M9", 846.000, 42.000],
  ["M9", 846.000, 46.000],
  ["M9", 846.000, 50.000],
  ["M9", 846.000, 54.000],
  ["M9", 846.000, 58.000],
  ["M9", 854.000, 92.000],
  ["M9", 854.000, 96.000],
  ["M9", 854.000, 100.000],
  ["M9", 854.000, 104.000],
  ["M9", 854.000, 108.000],
  ["M9", 846.000, 92.000],
  ["M9", 846.000, 96.000],
  ["M9", 846.000, 100.000],
  ["M9", 846.000, 104.000],
  ["M9", 846.000, 108.000],
  ["M9", 854.000, 142.000],
  ["M9", 854.000, 146.000],
  ["M9", 854.000, 150.000],
  ["M9", 854.000, 154.000],
  ["M9", 854.000, 158.000],
  ["M9", 846.000, 142.000],
  ["M9", 846.000, 146.000],
  ["M9", 846.000, 150.000],
  ["M9", 846.000, 154.000],
  ["M9", 846.000, 158.000],
  ["M9", 902.000, 42.000],
  ["M9", 902.000, 46.000],
  ["M9", 902.000, 50.000],
  ["M9", 902.000, 54.000],
  ["M9", 902.000, 58.000],
  ["M9", 894.000, 42.000],
  ["M9", 894.000, 46.000],
  ["M9", 894.000, 50.000],
  ["M9", 894.000, 54.000],
  ["M9", 894.000, 58.000],
  ["M9", 902.000, 92.000],
  ["M9", 902.000, 96.000],
  ["M9", 902.000, 100.000],
  ["M9", 902.000, 104.000],
  ["M9", 902.000, 108.000],
  ["M9", 894.000, 92.000],
  ["M9", 894.000, 96.000],
  ["M9", 894.000, 100.000],
  ["M9", 894.000, 104.000],
  ["M9", 894.000, 108.000],
  ["M9", 902.000, 142.000],
  ["M9", 902.000, 146.000],
  ["M9", 902.000, 150.000],
  ["M9", 902.000, 154.000],
  ["M9", 902.000, 158.000],
  ["M9", 894.000, 142.000],
  ["M9", 894.000, 146.000],
  ["M9", 894.000, 150.000],
  ["M9", 894.000, 154.000],
  ["M9", 894.000, 158.000],
  ["M9", 957.600, 42.000],
  ["M9", 957.600, 46.000],
  ["M9", 957.600, 50.000],
  ["M9", 957.600, 54.000],
  ["M9", 957.600, 58.000],
  ["M9", 950.000, 42.000],
  ["M9", 950.000, 46.000],
  ["M9", 950.000, 50.000],
  ["M9", 950.000, 54.000],
  ["M9", 950.000, 58.000],
  ["M9", 942.400, 42.000],
  ["M9", 942.400, 46.000],
  ["M9", 942.400, 50.000],
  ["M9", 942.400, 54.000],
  ["M9", 942.400, 58.000],
  ["M9", 957.600, 92.000],
  ["M9", 957.600, 96.000],
  ["M9", 957.600, 100.000],
  ["M9", 957.600, 104.000],
  ["M9", 957.600, 108.000],
  ["M9", 950.000, 92.000],
  ["M9", 950.000, 96.000],
  ["M9", 950.000, 100.000],
  ["M9", 950.000, 104.000],
  ["M9", 950.000, 108.000],
  ["M9", 942.400, 92.000],
  ["M9", 942.400, 96.000],
  ["M9", 942.400, 100.000],
  ["M9", 942.400, 104.000],
  ["M9", 942.400, 108.000],
  ["M9", 957.600, 142.000],
  ["M9", 957.600, 146.000],
  ["M9", 957.600, 150.000],
  ["M9", 957.600, 154.000],
  ["M9", 957.600, 158.000],
  ["M9", 950.000, 142.000],
  ["M9", 950.000, 146.000],
  ["M9", 950.000, 150.000],
  ["M9", 950.000, 154.000],
  ["M9", 950.000, 158.000],
  ["M9", 942.400, 142.000],
  ["M9", 942.400, 146.000],
  ["M9", 942.400, 150.000],
  ["M9", 942.400, 154.000],
  ["M9", 942.400, 158.000],
  ["M9", 1006.000, 42.000],
  ["M9", 1006.000, 46.000],
  ["M9", 1006.000, 50.000],
  ["M9", 1006.000, 54.000],
  ["M9", 1006.000, 58.000],
  ["M9", 998.000, 42.000],
  ["M9", 998.000, 46.000],
  ["M9", 998.000, 50.000],
  ["M9", 998.000, 54.000],
  ["M9", 998.000, 58.000],
  ["M9", 1006.000, 92.000],
  ["M9", 1006.000, 96.000],
  ["M9", 1006.000, 100.000],
  ["M9", 1006.000, 104.000],
  ["M9", 1006.000, 108.000],
  ["M9", 998.000, 92.000],
  ["M9", 998.000, 96.000],
  ["M9", 998.000, 100.000],
  ["M9", 998.000, 104.000],
  ["M9", 998.000, 108.000],
  ["M9", 1006.000, 142.000],
  ["M9", 1006.000, 146.000],
  ["M9", 1006.000, 150.000],
  ["M9", 1006.000, 154.000],
  ["M9", 1006.000, 158.000],
  ["M9", 998.000, 142.000],
  ["M9", 998.000, 146.000],
  ["M9", 998.000, 150.000],
  ["M9", 998.000, 154.000],
  ["M9", 998.000, 158.000],
  ["M9", 1054.000, 42.000],
  ["M9", 1054.000, 46.000],
  ["M9", 1054.000, 50.000],
  ["M9", 1054.000, 54.000],
  ["M9", 1054.000, 58.000],
  ["M9", 1046.000, 42.000],
  ["M9", 1046.000, 46.000],
  ["M9", 1046.000, 50.000],
  ["M9", 1046.000, 54.000],
  ["M9", 1046.000, 58.000],
  ["M9", 1054.000, 92.000],
  ["M9", 1054.000, 96.000],
  ["M9", 1054.000, 100.000],
  ["M9", 1054.000, 104.000],
  ["M9", 1054.000, 108.000],
  ["M9", 1046.000, 92.000],
  ["M9", 1046.000, 96.000],
  ["M9", 1046.000, 100.000],
  ["M9", 1046.000, 104.000],
  ["M9", 1046.000, 108.000],
  ["M9", 1054.000, 142.000],
  ["M9", 1054.000, 146.000],
  ["M9", 1054.000, 150.000],
  ["M9", 1054.000, 154.000],
  ["M9", 1054.000, 158.000],
  ["M9", 1046.000, 142.000],
  ["M9", 1046.000, 146.000],
  ["M9", 1046.000, 150.000],
  ["M9", 1046.000, 154.000],
  ["M9", 1046.000, 158.000]
]
